Feedback path
=============

The feedback path turns the power amplifier's observed output into errors
for the update engines and into the estimates that keep the pairing right.
Observation samples cross from obs_clk to core_clk in a small FIFO, the
aligner interpolates them, corrects gain and phase and pairs each one with a
transmitted sample, and the estimator sums correlations over a capture block
and forms c, the fraction step and the three slopes at its end. Everything
after the FIFO's write side runs on core_clk.

Observation FIFO
----------------

The observation port is registered at the block edge on obs_clk and written
into a 16-entry FIFO of flip-flops (``dpd_obs_fifo``). Read and write
pointers are five-bit Gray counters, and each crosses to the other side
through a two-flop synchronizer. The read side takes one word per core_clk
cycle while the FIFO is not empty. The word is read straight from the write
side's flip-flops into a core_clk register. This is safe because a write
pointer that covers an entry reaches the read side two flops after the write.
Both clocks run at 75 MHz, so the FIFO normally holds three or four entries.

A write into a full FIFO drops the sample and flips a toggle in the
observation domain. The read side turns each change of the synchronized
toggle into a one-cycle ``fifo_overflow`` pulse, which sets the sticky
FIFO_OVERFLOW bit in STATUS. The read side returns the toggle through a
second synchronizer, and the write side flips it again only once that copy
matches, because two flips within one core_clk cycle would cancel out. A
fast or bursty obs_clk can drop a sample in most of its cycles, and the
overflows between two flips are merged into the next one. The aligner also counts it as a loss of pairing,
because the dropped sample leaves the outstanding count one too high.

Resets
~~~~~~

The write side opens one obs_clk cycle after its reset is released, and an
open flag crosses to the read side with the write pointer. While the read
side sees the flag low it holds its read pointer at zero, treats the FIFO as
empty, ignores the synchronized write pointer and drives ``flush`` high. The
top level resets the observation domain with either obs_rst_n or core_rst_n,
so the two cases are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Write side
     - Read side
   * - obs_rst_n
     - pointers and open flag cleared at once
     - sees the flag low within three core_clk cycles, clears its pointer,
       flushes
   * - core_rst_n
     - pointers and open flag cleared at once
     - cleared at once, opens only after the write side has reopened

A read issued in the two or three cycles before the read side sees the flag
low may carry a mixed pointer. The aligner drops every sample that reaches
its output while ``flush`` is high, and its pipeline is three stages deep, so
such a sample never leaves it. The overflow toggle passes one more flop than
the open flag, so its drop on an observation reset never makes a pulse.

With the specification's minimum reset length of 200 ns (15 cycles at
75 MHz), the read side has seen the write side closed for at least 12 cycles
before it can reopen. After the release the write side opens after three
obs_clk edges (two in the reset synchronizer, one for the flag) and the read
side follows two or three core_clk edges later, about 80 ns in all.

Aligner
-------

Pipeline
~~~~~~~~

A sample read from the FIFO at core_clk edge t0 moves through these
registers:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Content
   * - t0
     - FIFO read register
     - f[m], 12-bit I and Q
   * - t0 + 1
     - fi
     - ``fi = f[m] + (((f[m-1] - f[m]) * FRACTION) >>> 8)``, 13-bit
   * - t0 + 2
     - four products, window
     - fi_I c_I, fi_Q c_Q, fi_I c_Q, fi_Q c_I, 29-bit each, and the four
       history entries of the pair
   * - t0 + 3
     - outputs
     - e, z, fi, the reference window, upd_valid, est_valid

In the last stage the products are summed, rounded and saturated to
``z = sat_12((fi * c + 2048) >>> 12)``, and ``e = sat_12(r - z)`` is formed
against the window. f[m-1] is the previous sample read, and it is cleared
while ``flush`` is high.

Reference history and pairing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The history is a shift register of 64 (x, bin) entries, newest first, that
shifts once for each ``ref_valid`` pulse (a sample that left tx_out). It runs
on its own clock gate, enabled by ``ref_valid``, so it is clocked only when it
advances. A core reset clears it to zero.

Observation samples are paired by count. The outstanding counter holds the
number of samples that left tx_out and have not been paired yet. It goes up
by one for each ``ref_valid`` and down by one for each paired observation,
and both in one cycle leave it unchanged. A sample is paired in the cycle
after edge t0 + 1, while fi is held, and it takes the counter and the history
as they stand in that cycle, before that cycle's push. With o outstanding the
pair index is::

    p = o - 1 + INTEGER

so with INTEGER 0 the oldest unpaired sample is taken. A sample that meets
o = 0 is dropped and leaves the counter alone. Every other sample is paired
and counted, but it reaches the outputs only when p is at most 61, so that
tap 2's entry p + 2 is still in the history.

The window is the four entries p - 1 to p + 2, registered at t0 + 2. They
come from one funnel select that shifts a 67-entry view of the history by
the six bits of p, most significant bit first, keeping only the entries that
a later stage can still reach (35, 20, 11, 7, 5 and then 4 entries). Its
first entry stands for index -1 and is zero. That is about a third more
select logic than one 64-way select of a single entry, and the pair follows
INTEGER and the counter in the same cycle, so nothing is stale after a
change.

For example, with a loop of ten samples in flight and INTEGER 0, an
observation meets o = 10 and takes entry 9, the oldest sample not yet
paired. If a push happens in the same cycle, the counter stays at 10, and
the next observation takes entry 9 again, which is then the next sample.

Loss of pairing
~~~~~~~~~~~~~~~

The counter loses its meaning when the radio drops observations or the FIFO
overflows. When a push would take it to 64, or ``fifo_overflow`` pulses,
the aligner clears the counter and raises ``pairing_lost`` for one cycle
(the push in that cycle is not counted). The pulse sets STATUS.PAIRING_LOST
and makes the estimator abandon its block. A ``discard`` flag is set by the
loss and by ``flush``, and cleared by the next ``block_start``, and every
sample that reaches the outputs while it is set is dropped. A set and a
``block_start`` in the same cycle leave it set, so a flush during a block
end still waits for the block after. The flag is set by a core reset. An
observation reset clears the counter through ``flush``.

Outputs
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Output
     - Use
   * - upd_err, est_err
     - e, to the update engines and the estimator
   * - upd_ref0, upd_bin0 (est_ref_0)
     - entry p, r and b for tap 0 and the lag-0 correlation
   * - upd_ref1, upd_bin1 (est_ref_p1)
     - entry p + 1, tap 1 and the lag +1 correlation
   * - upd_ref2, upd_bin2
     - entry p + 2, tap 2
   * - est_ref_m1, est_side_valid
     - entry p - 1 for the lag -1 correlation, and whether it is in the
       history (p at least 1)
   * - est_fi, est_z
     - fi (13 bits) and the top eight bits of z

``est_valid`` and ``upd_valid`` are high for a sample that was paired with
p at most 61 while ``flush`` and ``discard`` are low. The update engines
apply ADAPT_EN themselves, so the aligner does not.

Estimator
---------

Capture block
~~~~~~~~~~~~~

A capture block is BLOCK_LENGTH samples with ``est_valid`` high, or 64 when
BLOCK_LENGTH is below 64. A write of BLOCK_LENGTH at or below the samples
already in the running block ends that block with its next sample. For
example, BLOCK_LENGTH 64 written after 300 samples gives a block of 301.
Each sample's products are registered on a clock
gate enabled by ``est_valid`` and added one cycle later into accumulators on a
second gate, which also opens for ``block_start`` to clear them. With
r = the entry at p, h-1 and h+1 its neighbours, and ``v8 = v >>> 4``:

.. list-table::
   :header-rows: 1

   * - Sum
     - Term per sample
     - Accumulator
   * - R_I
     - r_I fi_I + r_Q fi_Q
     - 41-bit signed
   * - R_Q
     - r_Q fi_I - r_I fi_Q
     - 41-bit signed
   * - P_fi
     - fi_I^2 + fi_Q^2
     - 40-bit unsigned
   * - P_e
     - e_I^2 + e_Q^2
     - 39-bit unsigned
   * - S
     - z8_I d_I + z8_Q d_Q, with ``d = (h-1 - h+1) >>> 4`` (9 bits)
     - 34-bit signed
   * - C
     - z8_I r8_I + z8_Q r8_Q
     - 33-bit signed

The widths hold a block of 65,535 samples without overflow, because fi stays
within 2049 in magnitude. S and C only steer FRACTION, so they use the top
eight or nine bits of their operands. A sample whose h-1 is not in the
history (``est_side_valid`` low, p = 0) adds nothing to S, because one side
alone would pull FRACTION towards the other.

Block end
~~~~~~~~~

When the last sample of the block is taken, the estimator ignores further
samples until the next block starts. The block end uses ALIGN_EN, SECANT_EN
and AUTO_COMMIT as they stand when the block's last sample is taken, for
every division, the FRACTION step and the commit, so a CONTROL write during
the block end takes effect at the next one. The aligner goes on issuing updates,
because the specification applies every error while adaptation runs. The
estimator first waits 32 cycles, so every update issued before the block end
has reached the secant sums (the update engines must add a sum within 32
cycles of ``upd_valid``). It then raises ``secant_hold`` until the next
block starts, and the taps drop any secant term that lands meanwhile, so
the sums stay still while they are read. The table updates themselves go on.
It runs up to eight divisions on the shared divider, in this order:

#. When ALIGN_EN is set and P_fi is not 0:
   ``c = sat_16((R * 4096) / P_fi)``, I and Q, then ``gain_load``.
#. When SECANT_EN is set, for each tap k whose DEN is not 0 and whose term
   count is at least 16: ``s_k = sat_16(-(NUM_k * 4096) / DEN_k)``, I and Q.
   ``slope_load[k]`` follows only when the I part is above 0. Otherwise the
   slope register keeps its value.

In the cycle after the divisions:

* When ALIGN_EN is set, C is positive and ``|S| > C >>> 4``, FRACTION moves
  by 16. A positive S means the newer neighbour matches better, so the
  observation is less late than the pairing assumes and FRACTION goes up.
  Above 255 it wraps and INTEGER goes down by 1. A negative S moves FRACTION
  down, with a borrow that raises INTEGER by 1. A carry at INTEGER 0 or a
  borrow at INTEGER 61 leaves DELAY unchanged. A change gives ``delay_load``.
* ERROR_POWER becomes ``P_e >> 8``, BLOCK_COUNT goes up by 1 (wrapping at
  16 bits), ``commit_start`` pulses when AUTO_COMMIT is set, and
  ``block_done`` pulses to set STATUS.BLOCK_SEEN.

The next cycle ``block_start`` pulses. It clears the accumulators and, as
``secant_clear``, the taps' secant sums, and the next block starts. A block
end takes at most 32 + 8 x 17 + 3 = 171 cycles.

The delay that the pairing compensates is INTEGER - FRACTION / 256 samples,
so the step keeps it continuous across a carry. For example, an observation
a quarter sample later than INTEGER 9 with FRACTION 0 moves DELAY to
INTEGER 10 with FRACTION 240, then 224, 208 and 192, where the interpolated
sample is centred on the paired one and S is 0. The dead band of C/16 keeps
FRACTION still on a correctly paired white signal, and the step of 16 is
narrower than the band, so a settled value exists.

Reset and flush
~~~~~~~~~~~~~~~

After a core reset, and whenever ``flush`` is high, the estimator waits. When
``flush`` falls it pulses ``block_start`` and starts a new block, so no error
from before a reset of either side reaches a table or an estimate. A
``pairing_lost`` pulse during a block abandons it in the same way, and the
next cycle starts a new block. These starts give no ``block_done``, so
STATUS keeps its reset value until the first block has ended. A flush or a loss during a block end lets the
block end finish first.

Divider
~~~~~~~

``dpd_divider`` forms ``sat_16((dividend * 4096) / divisor)``, rounded toward
zero and negated when ``negate`` is set, for a 48-bit signed dividend and a
48-bit unsigned divisor. The correlations and P_fi are extended to 48 bits. It runs a restoring division of the magnitude, one
quotient bit per cycle from bit 15 down, and saturates when bit 15 is set.
A division takes 16 cycles after ``start``, and ``quotient`` holds its result
from ``done`` until the next one ends.

Ports
-----

``dpd_feedback_aligner``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1, 1
     - core_clk and the synchronized core reset
   * - scan_en
     - in
     - 1
     - test enable of the history clock gate
   * - obs_clk, obs_rst_n
     - in
     - 1, 1
     - observation clock and the synchronized reset of that domain, asserted
       by either obs_rst_n or core_rst_n
   * - obs_valid, obs_i, obs_q
     - in
     - 1, 12, 12
     - observation port
   * - ref_valid, ref_i, ref_q, ref_bin
     - in
     - 1, 12, 12, 8
     - sample that left tx_out
   * - delay_integer, delay_fraction
     - in
     - 6, 8
     - DELAY (INTEGER at most 61)
   * - gain_i, gain_q
     - in
     - 16, 16
     - GAIN_PHASE
   * - block_start
     - in
     - 1
     - a new block starts, ends the discard after a loss or flush
   * - upd_valid
     - out
     - 1
     - one update for every tap
   * - upd_err_i, upd_err_q
     - out
     - 12, 12
     - e
   * - upd_ref{0,1,2}_i, upd_ref{0,1,2}_q, upd_bin{0,1,2}
     - out
     - 12, 12, 8
     - r_k and b_k for tap k
   * - est_valid
     - out
     - 1
     - paired sample for the estimator
   * - est_fi_i, est_fi_q
     - out
     - 13, 13
     - fi
   * - est_z_i, est_z_q
     - out
     - 8, 8
     - top bits of z
   * - est_ref_m1_*, est_ref_0_*, est_ref_p1_*, est_err_*
     - out
     - 12 each
     - window entries and e
   * - est_side_valid
     - out
     - 1
     - entry p - 1 is in the history
   * - flush
     - out
     - 1
     - FIFO read side closed
   * - fifo_overflow
     - out
     - 1
     - one pulse per overflow seen
   * - pairing_lost
     - out
     - 1
     - one pulse per loss of pairing

``dpd_estimator``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n, scan_en
     - in
     - 1, 1, 1
     - core_clk, synchronized core reset, clock-gate test enable
   * - est_valid, est_* data, est_side_valid, flush, pairing_lost
     - in
     -
     - from the aligner, as above
   * - block_length, align_en, secant_en, auto_commit
     - in
     - 16, 1, 1, 1
     - BLOCK_LENGTH and CONTROL
   * - delay_integer, delay_fraction
     - in
     - 6, 8
     - DELAY, the base of the fraction step
   * - secant{0,1,2}_num_i, _num_q, _den
     - in
     - 48 each
     - the taps' secant sums (NUM signed, DEN unsigned)
   * - secant{0,1,2}_terms
     - in
     - 16 each
     - the taps' counts of summed secant terms
   * - block_start, secant_clear
     - out
     - 1, 1
     - a new block starts (one signal)
   * - block_done
     - out
     - 1
     - a block has ended and its results are written, sets BLOCK_SEEN
   * - secant_hold
     - out
     - 1
     - the taps' secant sums are being divided, terms are dropped
   * - commit_start
     - out
     - 1
     - AUTO_COMMIT pulse
   * - delay_load, new_delay_integer, new_delay_fraction
     - out
     - 1, 6, 8
     - new DELAY
   * - gain_load, new_gain_i, new_gain_q
     - out
     - 1, 16, 16
     - new GAIN_PHASE
   * - slope_load, new_slope_i, new_slope_q
     - out
     - 3, 16, 16
     - new SLOPE k for each set bit
   * - error_power, block_count
     - out
     - 32, 16
     - ERROR_POWER and STATUS.BLOCK_COUNT, held here

The gain and slope values share two registers, so new_gain and new_slope
carry the same bits and are valid only with their load pulses.

Timing
------

The longest stages are the gain-phase products in the aligner (a 13 x 16
multiply from the fi register) and the correlation products and accumulators
in the estimator. The pairing select is a 7-bit add for p and six levels of
2-to-1 selects, which is shorter. Synthesized alone at ss_100C_1v60 with the
13.333 ns clock and 0.4 ns uncertainty, both units meet the clock, with their
latest paths in those multiplies and adds. The read of the FIFO entry into
the core_clk register is a crossing path and takes the crossing constraint.
The aligner comes to about 8,800 cells with 3,040 flip-flops, 2,048 of them
in the history, and the estimator to about 5,800 cells. With the same
settings, the aligner that paired at a fixed INTEGER through one select and
a three-entry line came to about 7,900 cells, so the pairing by count costs
about 900 cells, or 6% of the aligner's area.
