--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -266,8 +266,7 @@
      - UPDATE_CONTROL
      - RW
      - 12
-     - 3:0 SHIFT_BASE. Bits 25:16 are reserved for a threshold field and
-       read 0.
+     - 3:0 SHIFT_BASE, 25:16 THRESHOLD (see below)
    * - 0x06
      - DELAY
      - RW
@@ -305,6 +304,53 @@
      -
      - read 0
 
+THRESHOLD holds back the small updates of saturated bins. An update of a
+bin whose count is 255 (the count the loop reads, forwarded values included)
+is dropped when the larger of the magnitudes of the error's components,
+max(|e_I|, |e_Q|), is at most THRESHOLD. This larger component stands for
+the error's magnitude, because an exact magnitude would need two squarers.
+At 45 degrees an error whose magnitude is up to 1.41 times THRESHOLD is
+therefore dropped. The compare is exact on the 12-bit error, so -2048 counts
+as 2048. A dropped update writes neither the shadow word nor the count
+word, so the previous error is not replaced either, and it is not forwarded
+to the next update of the bin. THRESHOLD 0, the reset value, turns the check
+off.
+
+THRESHOLD is taken together with the error, at the edge where the update
+engines accept it, as SHIFT_BASE is. An update accepted before a write of
+UPDATE_CONTROL takes effect keeps the old values through the loop.
+
+.. list-table:: Updates of a bin whose count is 255
+   :header-rows: 1
+
+   * - THRESHOLD
+     - Error (I, Q)
+     - Update
+   * - 40
+     - (-40, 12)
+     - dropped
+   * - 40
+     - (-41, 0)
+     - applied
+   * - 40
+     - (30, 30)
+     - dropped (magnitude 42.4)
+   * - 1023
+     - (-2048, 0)
+     - applied
+   * - 1023
+     - (1023, -1023)
+     - dropped
+   * - 0
+     - (0, 0)
+     - applied
+
+The error is the one common to the three taps, e = sat_12(r - z), so one
+setting holds for every tap and bin in the error's own units. The revision
+without the late change reads 0 in bits 25:16 and ignores writes to them, so
+a host tells the two revisions apart by writing THRESHOLD and reading it
+back.
+
 STATUS reads INIT_DONE as 1 in practice, because no transfer is served
 during init. COMMIT_BUSY is high from a commit request until the last tap
 has copied its last word. FIFO_OVERFLOW is set by every overflow of the
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -154,6 +154,17 @@
     count' = min(255, count + 1)
     prev'  = q_k
 
+When UPDATE_CONTROL.THRESHOLD is not zero, an update of a bin whose count is
+255 is dropped whole (G, count and prev stay) if max(|e_I|, |e_Q|) is at most
+THRESHOLD. A count of 255 means 255 hits since the bin's last commit, so the
+rule acts only on bins that are hit that often between commits. Such a bin
+then follows only the larger errors, and its shadow word moves towards their
+mean step rather than the mean of all steps. For example, with steps of +175
+and -155 in turn at THRESHOLD 320 (errors of +350 and -310), the word ends
+112 above the live gain, against 3 without the rule. What follows about
+the mean step therefore holds for THRESHOLD 0. The interface document gives
+the field.
+
 G, count and prev are the values that the previous update of the same bin
 left, even when that update was one or two samples earlier and its write has
 not reached the SRAM yet. G_live is the live word of the bin, which no
