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
FIFO_OVERFLOW bit in STATUS.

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
     - four products
     - fi_I c_I, fi_Q c_Q, fi_I c_Q, fi_Q c_I, 29-bit each
   * - t0 + 3
     - outputs
     - e, z, fi, the reference window, upd_valid, est_valid

In the last stage the products are summed, rounded and saturated to
``z = sat_12((fi * c + 2048) >>> 12)``, and ``e = sat_12(r - z)`` is formed
against the window. f[m-1] is the previous sample read, and it is cleared
while ``flush`` is high.

Reference history and pairing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The history is a shift register of (x, bin) entries, newest first, that
shifts once for each ``ref_valid`` pulse (a sample that left tx_out). It runs
on its own clock gate, enabled by ``ref_valid``, so it is clocked only when it
advances. Entries 0 to 60 are held in the shift register.

A sample read at t0 is paired with the history as it stood after edge
t0 + 1, through a window of four entries at INTEGER - 1, INTEGER,
INTEGER + 1 and INTEGER + 2. Only the entry at INTEGER - 1 is selected from
the history (one 62-way select, registered). The three older entries follow
it through a three-entry line that shifts one cycle after the history does,
which gives the same values as three more selects at a quarter of the cost.
The oldest history entry a window reaches is 63. For INTEGER 0 the entry at
INTEGER - 1 is the reference sample that enters the history in that cycle.

When INTEGER changes, the line holds entries of the old INTEGER until three
more samples have advanced the history. The aligner drops its outputs until
then.

Outputs
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Output
     - Use
   * - upd_err, est_err
     - e, to the update engines and the estimator
   * - upd_ref0, upd_bin0 (est_ref_0)
     - window entry INTEGER, r and b for tap 0 and the lag-0 correlation
   * - upd_ref1, upd_bin1 (est_ref_p1)
     - window entry INTEGER + 1, tap 1 and the lag +1 correlation
   * - upd_ref2, upd_bin2
     - window entry INTEGER + 2, tap 2
   * - est_ref_m1
     - window entry INTEGER - 1, lag -1 correlation
   * - est_fi, est_z
     - fi (13 bits) and the top eight bits of z

``est_valid`` is high for a paired sample when ``flush`` is low and the window
is current. ``upd_valid`` also needs ``block_busy`` low. The update engines
apply ADAPT_EN themselves, so the aligner does not.

Estimator
---------

Capture block
~~~~~~~~~~~~~

A capture block is BLOCK_LENGTH samples with ``est_valid`` high, or 64 when
BLOCK_LENGTH is below 64. Each sample's products are registered on a clock
gate enabled by ``est_valid`` and added one cycle later into accumulators on a
second gate, which also opens for ``block_start`` to clear them. With
r = the entry at INTEGER, h-1 and h+1 its neighbours, and ``v8 = v >>> 4``:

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
eight or nine bits of their operands.

Block end
~~~~~~~~~

When the last sample of the block is taken, ``block_busy`` rises and the
estimator ignores further samples. The aligner stops issuing updates, so the
taps' secant sums stay still while they are read. The estimator first waits
32 cycles, so every update issued before the block end has reached the secant
sums (the update engines must add a sum within 32 cycles of ``upd_valid``).
It then runs up to eight divisions on the shared divider, in this order:

#. When ALIGN_EN is set and P_fi is not 0:
   ``c = sat_16((R * 4096) / P_fi)``, I and Q, then ``gain_load``.
#. When SECANT_EN is set, for each tap k whose DEN is not 0:
   ``s_k = sat_16(-(NUM_k * 4096) / DEN_k)``, I and Q, then ``slope_load[k]``.

In the cycle after the divisions:

* When ALIGN_EN is set, C is positive and ``|S| > C >>> 4``, FRACTION moves
  by 16. A positive S means the newer neighbour matches better, so the
  observation is less late than the pairing assumes and FRACTION goes up.
  Above 255 it wraps and INTEGER goes down by 1. A negative S moves FRACTION
  down, with a borrow that raises INTEGER by 1. A carry at INTEGER 0 or a
  borrow at INTEGER 61 leaves DELAY unchanged. A change gives ``delay_load``.
* ERROR_POWER becomes ``P_e >> 8``, BLOCK_COUNT goes up by 1 (wrapping at
  16 bits), and ``commit_start`` pulses when AUTO_COMMIT is set.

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
from before a reset of either side reaches a table or an estimate. A flush
during a block end lets the block end finish first.

Divider
~~~~~~~

``dpd_divider`` forms ``sat_16((dividend * 4096) / divisor)``, rounded toward
zero and negated when ``negate`` is set, for a 41-bit signed dividend and a
40-bit unsigned divisor. It runs a restoring division of the magnitude, one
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
   * - block_busy
     - in
     - 1
     - estimator block end, pauses updates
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
   * - flush
     - out
     - 1
     - FIFO read side closed
   * - fifo_overflow
     - out
     - 1
     - one pulse per overflow seen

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
   * - est_valid and est_* data, flush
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
     - 40 each
     - the taps' secant sums (NUM signed, DEN unsigned)
   * - block_start, secant_clear
     - out
     - 1, 1
     - a new block starts (one signal)
   * - block_busy
     - out
     - 1
     - block end in progress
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
multiply from the fi register) and the correlation products in the estimator
(a 12 x 13 multiply from the aligner's output registers). Synthesized at
ss_100C_1v60 with the ports given 2 ns of delay, both units meet an 11.0 ns
clock, which leaves 2.3 ns of the 13.333 ns period beyond the 0.4 ns
uncertainty for wire. The read of the FIFO entry into the core_clk register
is a crossing path and takes the crossing constraint. The aligner comes to
about 8,300 cells with 2,950 flip-flops, most of them the 61 history entries,
and the estimator to about 6,400 cells.
