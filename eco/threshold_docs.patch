--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -250,8 +250,7 @@
      - UPDATE_CONTROL
      - RW
      - 12
-     - 3:0 SHIFT_BASE. Bits 25:16 are reserved for a threshold field and
-       read 0.
+     - 3:0 SHIFT_BASE, 25:16 THRESHOLD (see below)
    * - 0x06
      - DELAY
      - RW
@@ -289,6 +288,17 @@
      -
      - read 0
 
+THRESHOLD holds back the updates of bins that have settled. An update of a
+bin whose count is 255 (the count the loop reads, forwarded values included)
+is dropped when the larger of the magnitudes of the error's components,
+max(|e_I|, |e_Q|), is at most THRESHOLD. A dropped update writes neither the
+shadow word nor the count word, so the previous error is not replaced either,
+and it is not forwarded to the next update of the bin. THRESHOLD 0, the reset
+value, turns the check off. For example, with THRESHOLD 40 an error of
+(-40, 12) at a saturated bin is dropped and one of (41, 0) is applied. The
+error is the one common to the three taps, e = sat_12(r - z), so one setting
+holds for every tap and bin in the error's own units.
+
 STATUS reads INIT_DONE as 1 in practice, because no transfer is served
 during init. COMMIT_BUSY is high from a commit request until the last tap
 has copied its last word. FIFO_OVERFLOW is set by every overflow of the
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -154,6 +154,10 @@
     count' = min(255, count + 1)
     prev'  = q_k
 
+When UPDATE_CONTROL.THRESHOLD is not zero, an update of a bin whose count is
+255 is dropped whole (G, count and prev stay) if max(|e_I|, |e_Q|) is at most
+THRESHOLD. The interface document gives the field.
+
 G, count and prev are the values that the previous update of the same bin
 left, even when that update was one or two samples earlier and its write has
 not reached the SRAM yet. G_live is the live word of the bin, which no
