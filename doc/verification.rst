Verification
============

Marshwort-DPD is verified at its ports by one self-checking testbench,
``tb/marshwort_dpd_tb.sv``, written from the specification and the interface
document. It drives all three clocks, the three resets, the two sample
streams, the observation port, the register port and the uplink, and checks
what comes back against a reference model. No check looks inside the block.

The reference model is ``model/marshwort_model.py``. It computes the bin,
the three-tap output with its rounding and saturation, the aligned
observation, the error and its projection, the mean-step update of a shadow
word and its count, the commit, the secant slope and the pairing of
observations with transmitted samples, and the late change's THRESHOLD rule
(THRESHOLD 0 gives the revision without it). The bench carries its own copy of the same arithmetic in
SystemVerilog, because it has to follow random traffic as it runs. The two
are held together by the directed cases in ``tests/cases/``, which
``model/generate_cases.py`` writes from the Python model:

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Used by
   * - ``transmit_directed.hex``
     - 96 table words and 200 samples with their outputs, starting from a
       zero history: both saturation limits, rounding ties, every bin edge,
       bin 255 from x = (-2048, -2048)
     - the stalls run, against the block and against the bench's model
   * - ``update_rule.hex``
     - 400 updates (G, G_live, s, q, SHIFT_BASE, count) with their results,
       half of them on extreme values, SHIFT_BASE 0 included
     - the registers run, against the bench's model
   * - ``error_rule.hex``
     - 400 sets of (r, f, previous f, FRACTION, c, r_k) with z, e and q
     - the registers run, against the bench's model
   * - ``threshold_rule.hex``
     - 400 updates (G, G_live, s, q, SHIFT_BASE, count, e, THRESHOLD) with
       their results under the late change's THRESHOLD rule, the interface
       document's examples first
     - the threshold run of the ECO revision's bench (``doc/eco.rst``),
       against the bench's model; the base bench does not read it

Running it
----------

``make -f tools/sim.mk bench-verilator`` builds the bench in Verilator and
runs every entry of the bench block in ``design.json``.
``make -f tools/sim.mk bench-fourstate`` runs the same entries in the
four-state simulator, and ``make -f tools/sim.mk xcheck`` runs the reset
check described below. Each run prints ``BENCH PASS`` or ``BENCH FAIL`` as
its last line, with one ``ERROR`` line per failed check before it, and takes
``+test=NAME``, ``+seed=N`` and ``+period_ns=P`` (core and observation clock
period, 13.333 by default). The register clock is fixed at 40 ns, and the
observation clock starts at a random phase. The first ten runs take about
3 s in Verilator, after a build of about 16 s, and each block_end run about
1.6 s.

Start state
-----------

Every run must pass from any start state of the block and of the bench,
because the netlist runs fill every flop, memory and uninitialised variable
with ones or random values. Every input that the bench drives therefore has
a value from time 0, and all three resets are asserted from time 0. They are
released 200 to 300 ns later, each at its own random point within a further
300 ns. Every bench variable that a check reads has an initializer, and the
bench starts as if core_rst_n had fallen at cycle 0. The reset checks
therefore already apply to this first reset (tx_in_ready and tx_out_valid
low from the second core_clk edge, reg_ack low from the second reg_clk edge),
and no other output is judged before a reset has acted.

The same start states can be had on the RTL in Verilator. The bench is built
with ``--x-initial unique`` and each run is given ``+verilator+rand+reset+1``
(all ones) or ``+verilator+rand+reset+2`` (random, with
``+verilator+seed+N``).

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - transmit data
     - every tx_out sample equals the model's output for the samples accepted,
       with the gains that the live tables held when each sample's bin was read
   * - transmit timing
     - tx_out_valid is high exactly when the oldest sample in flight was
       accepted at least 7 edges ago, so the latency is 7 and a stall of k
       cycles delays the samples behind it by k
   * - stall
     - tx_out data do not change while tx_out_valid waits for tx_out_ready
   * - core reset
     - tx_in_ready and tx_out_valid are low from the second edge after
       core_rst_n falls, tx_in_ready stays low for at least 256 cycles after
       release, and the samples in flight are dropped
   * - register port
     - reg_ack only answers a request, is low while reg_rst_n is low, rises
       at most 8 reg_clk edges after the request is sampled (TABLE_DATA
       aside), falls 2 edges after reg_req falls, and a write returns
       reg_rdata 0
   * - uplink
     - ul_out equals ul_in two core_clk edges earlier, except within four
       cycles of a core reset
   * - unknown values
     - tx_in_ready, tx_out_valid and reg_ack are never unknown outside reset
   * - watchdog
     - every run ends by a fixed simulated time (1 to 4 ms)

While the host writes a live word or a commit runs, a sample may meet the old
or the new word. The bench then accepts either word for each tap on its own,
which still fails a sample that used an undefined read.

Directed checks
---------------

Three checks apply only at points that a run sets up:

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Rule
   * - latency after a stall
     - stalls
     - with tx_in_valid and tx_out_ready high, every sample accepted in the
       40 cycles from 11 cycles after a stall ends shows at exactly 7
       cycles, and at least 20 such samples are seen
   * - request during a core reset
     - resets
     - a TABLE_DATA write raised while core_rst_n is low, or during init,
       is acknowledged after init and performed exactly once
   * - alignment from known pairs
     - tables
     - after a capture block with ALIGN_EN, started from a DELAY and a
       GAIN_PHASE that the host wrote, GAIN_PHASE equals c from the model's
       sums over the same pairs, and DELAY is the host's value moved by one
       FRACTION step of 16 towards the side lag that the model finds stronger

Latency after a stall
~~~~~~~~~~~~~~~~~~~~~

The transmit timing check above follows the oldest sample in flight, so it
holds however many samples wait in the output buffer, and the latency figure
leaves out every sample that waited behind another. Neither would notice a
buffer that keeps extra samples after a stall, which a credit count larger
than the round trip gives. Every later sample of an unbroken stream would
then show later than 7 cycles.

The window starts 11 cycles after the stall because of the credit depth of
the transmit path (11 credits). Every sample that meets a stall holds one of
these credits, and once tx_out_ready is high again the buffer sends them at
one per cycle. After 11 cycles none of them is left ahead of a new sample,
so a sample accepted from then on must show at the fixed latency. The
stalls run checks this after its 200-cycle stall and after stalls of 3, 4, 5
and 6 cycles, each in a full stream started from an empty pipeline.

On a scratch copy of the RTL with 16 credits (5-bit counts), a 15-entry
output FIFO and a 16-entry reference queue, the bench before this check
passed all ten runs with ``FIGURE latency_cycles 7``. With the check, both
stalls runs failed in Verilator, and the first also in the four-state
simulator, with these lines among others (seed 1, Verilator)::

  ERROR at 700055.0 ns (core cycle 52501): 40 of 40 samples accepted from 11 cycles after a 200-cycle stall show at 12 to 12 cycles, not 7
  ERROR at 702201.8 ns (core cycle 52662): 40 of 40 samples accepted from 11 cycles after a 3-cycle stall show at 10 to 10 cycles, not 7
  ERROR at 708682.1 ns (core cycle 53148): 40 of 40 samples accepted from 11 cycles after a 6-cycle stall show at 12 to 12 cycles, not 7

The other eight runs still passed on that copy.

Requests during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface document requires that a request raised during a core reset
(first sampled at or after the third reg_clk edge after core_rst_n falls) or
during init waits and is performed normally after init. The resets run raises a TABLE_DATA
write of a random gain in four rounds with reg_rst_n high. In two rounds the
request rises at a random reg_clk edge from the fifth after core_rst_n falls
to the last before it rises, in a reset of 8 to 14 reg_clk cycles. In the
other two it rises at one of the first 81 reg_clk edges after the release,
which all fall within init. The host holds the request until reg_ack, and
the bench gives up on the transfer after 2,000 reg_clk edges, well inside
the watchdog. TABLE_SELECT is at its reset value, so the write goes to live
tap 0 bin 0. The bench then requires that the transfer ended after init,
that TABLE_SELECT reads 0x00000100 (the bin moved by exactly one), that bin
0 reads the word and bin 1 still reads 1.0, and that samples pass through
the transmit path with the new word.

On a scratch copy in which the front end forwards a request while the core
is not alive (in reset or init) as well as when it is idle, the resets and
uplink runs failed. The new case printed, among others (resets, seed 1)::

  ERROR at 351500.0 ns (core cycle 26361): a TABLE_DATA write raised at reg_clk edge 6 after core_rst_n fell was acknowledged before init ended
  ERROR at 355300.0 ns (core cycle 26646): a TABLE_DATA write raised at reg_clk edge 6 after core_rst_n fell: register 0b reads 00000000, expected 00000100
  ERROR at 356220.0 ns (core cycle 26715): live tap 0 bin 0 after a TABLE_DATA write raised at reg_clk edge 6 after core_rst_n fell: register 0c reads 00001000, expected 171810b2

That copy forwards during init as well, so it also fails the older STATUS
read in the first reg_clk cycle after a core reset. A second scratch copy,
whose core takes the request level after init without having seen it low,
passed all ten runs (see Not checked).

Alignment from known pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench carries a model of the estimator's sums, as the feedback path
notes define them (Estimator, Capture block and Block end). For every pair
it adds the lag-0 correlation R and the power P_fi of fi, and the coarse
correlations C and S from the top bits of z and of the history entries.
The newer neighbour of a pair counts only if it had left tx_out when the
pair was made, so the model must see each observation before the next
samples leave. At the block end the model gives
``c = sat_16((R * 4096) / P_fi)`` and the FRACTION step.

The tables run finds a block end one pair at a time, as for ERROR_POWER,
and then sends two blocks of exactly BLOCK_LENGTH pairs with ALIGN_EN set.
Each observation lies halfway between its own sample and the next one in
one block, and the previous one in the other, in a random order, so one
side lag is clearly the stronger. Before each block the host writes a random
GAIN_PHASE and DELAY with INTEGER 0 and FRACTION 48 to 64 (observations
early) or 48 to 128 (late), because a large FRACTION mixes in the older
sample and weakens the early case. The model
must give a step (``|S|`` was at least six times C/16 over 24 seeds), GAIN_PHASE
must equal the model's c bit for bit, and DELAY must be the host's value
moved by 16, up for S at least 0 and down otherwise. The bench checks the
size of the step first and its direction after that. The host values are
chosen so that a step from the estimator's last load (0 after a reset)
never lands on a step from the host's value. The direction check found a
fault of the RTL, since fixed (see the table of faults under Results).

Two scratch copies of the RTL were run with the bench before and after this
check. In the first the estimator also raised delay_load in every DIVIDE
cycle with a step pending, which loads the DELAY value of its last load
before the block end takes its step. In the second the block start set R_Q
to 2^18 instead of 0. Before the check both passed all ten runs. With it,
both tables runs failed on each copy and the other eight passed, with these
lines among others (seed 1)::

  ERROR at 588900.0 ns (core cycle 44165): DELAY 00001000 after a block with ALIGN_EN from the host's 00003f00, which is not one step of FRACTION from it
  ERROR at 588900.0 ns (core cycle 44165): GAIN_PHASE fffa1359 after a block with ALIGN_EN, model ffc71359 from the same pairs

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Covers
   * - workload
     - random live tables in all 768 words, then 12,000 full-scale samples
       with tx_in_valid and tx_out_ready held high. Adaptation runs on the
       amplifier's feedback for the middle half, and all clocks run
       throughout, so this run also gives the activity for power. Prints
       ``FIGURE tx_samples_per_kcycle`` from the first to the last accept.
     - throughput (DR2), sustained traffic
   * - stalls
     - the directed transmit case with gaps and stalls, then eight phases of
       random tables and traffic with tx_in_valid between 20 and 100% and
       stalls of 1 to 12 cycles, then 200 stalled cycles, after which at
       least 10 samples must be held. After that stall, and after stalls of
       3 to 6 cycles in a full stream, the latency must return to 7
     - DR1, DR4, DR6, output buffer depth, latency after a stall
   * - registers
     - the model cross-checks, every register's reset value, write and read
       back of every field with all ones, zeros and random data, unlisted
       bits reading 0, BLOCK_LENGTH below 64 and INTEGER above 61, 40
       unmapped addresses, every table of every tap with the bin moving on
       and wrapping, tap 3 and table 3, a commit swapping hit bins only,
       FIFO_OVERFLOW and PAIRING_LOST from an observation clock three times
       too fast, PAIRING_LOST from 64 unanswered samples, BLOCK_SEEN and
       BLOCK_COUNT, each COMMAND bit, and a transfer in the first reg_clk
       cycle after a reg_clk reset
     - register map, DR8 (reg_clk side)
   * - tables
     - five batches of 30 to 45 updates over four bins per tap with random
       FRACTION, INTEGER, c, slopes and SHIFT_BASE and counts up to 255,
       every touched shadow and count word compared bit for bit. A block of
       64 to 100 pairs, found one pair at a time, must move BLOCK_COUNT by
       exactly one at its last pair, and ERROR_POWER must equal the model's
       error energy shifted right by 8. Two such blocks with ALIGN_EN, whose
       GAIN_PHASE and DELAY are checked against the estimator model. Two bursts
       of first hits after a commit, after which every SLOPE register must
       equal the slope that the model forms from the secant terms (the
       second burst drives the slopes into saturation). Three streams with a
       host write (shadow and count) and three with a commit at an unknown
       point. Host table access and commits under traffic and adaptation.
     - update rule, forwarding, block length, error power, secant slope,
       c and the FRACTION step, DR5, DR7
   * - adapt
     - the amplifier model with traffic, 3% output stalls and one
       observation for every sample, ERROR_POWER with INTEGER 0 against 2,
       then five rounds of four blocks of adaptation, each checked against
       the model and ended by a commit under traffic. ERROR_POWER must fall
       8 times and never rise by more than a quarter, tap 0 must expand
       above unity at bin 40 and tap 1 must go negative at bin 20. Six more
       blocks with SECANT_EN and AUTO_COMMIT must not raise ERROR_POWER
       more than three times, every slope's I part must stay positive, and
       four blocks of ALIGN_EN must leave GAIN_PHASE between 0.5 and 2 and
       INTEGER at 2 or less.
     - convergence, pairing by count under stalls (DR6), estimator loads
   * - resets
     - a core reset in mid-traffic with a STATUS read in the first reg_clk
       cycle after it, an observation reset in mid-traffic and in a stream
       of updates, six reg_clk resets at random cycles of a TABLE_DATA
       write, a core reset at each of the 34 core_clk
       cycles from reg_req rising to reg_ack falling, reads and writes in
       turn, four TABLE_DATA writes raised inside a core reset or during
       init, and all three resets together from
       traffic, adaptation and a transfer
     - DR3, DR8, reset table of the specification, request during a core
       reset
   * - uplink
     - a walking one and a walking zero through all 66 bits, random words,
       and a core reset
     - uplink pass-through
   * - block_end
     - blocks of 64 pairs, each with a CONTROL write timed from 10 cycles
       before to 80 cycles after its last observation, one cycle later per
       block. A write of ALIGN_EN and AUTO_COMMIT must give GAIN_PHASE,
       the FRACTION step and a commit together or none of them, and a
       write of SECANT_EN with ALIGN_EN on (to 110 cycles) must leave every
       SLOPE register at its value or at the block's whole slope, all
       three taps alike. Then BLOCK_LENGTH 64 is written after 300
       full-scale errors of a block of 4096, and the next pair must end the
       block with ERROR_POWER 301 x 32768 (0x00968000).
     - CONTROL and BLOCK_LENGTH written during a block

The adaptation model
--------------------

The secant slope is checked the same way. The model records the terms of
every first hit after a commit, and the slope that the block holding them
loads must be the model's, with any cut of the burst by a block edge
allowed.


Observations are paired with transmitted samples by count, so the bench can
follow adaptation exactly without knowing the aligner's latency. Pair P takes
the sample that left tx_out as number P - INTEGER since the core reset, as
long as no observation was lost. The bench replays every observation it
sent on its copy of the tables, with the settings in force, and compares the
shadow and count words it reads back.

Three things put the model out of step, and the bench handles each:

* After a reset, errors are discarded until a capture block starts. Each run
  that checks updates first passes two blocks with adaptation off.
* After an observation reset, a lost pairing or a flush, the number of
  outstanding samples is not known. The bench then stops the transmit
  stream and sends 70 observations, which pair every outstanding sample and
  are discarded after that, so the next pair takes the next sample.
* Settings change only while no observation is in flight.

An event at an unknown point of a stream (a host write, a commit) is checked
by replaying the model with the event after each pair in turn, and with the
pairs that met the pause left out for the paused taps. One replay must give
every word read back. A loop that forwards a value another writer has
replaced, or a commit that copies a word before the last update has landed,
fits none.

Four-state reset check
----------------------

``tb/marshwort_dpd_xcheck_tb.sv`` drives every input to a known value, asserts
the three resets from an unknown start, and from three edges on fails on any
unknown tx_in_ready, tx_out_valid, reg_ack, ul_out_valid or scan_out. It then
releases the resets, reads a register and sends 20 samples. It passes on the
block. On a scratch top whose reg_ack came from a flop without reset it
reported ``unknown reg_ack at 180.0 ns`` and failed.

Questions to the specification
------------------------------

The bench takes the reading given here where the documents leave room.

* SHIFT_BASE 0 gives a step rounded as if SHIFT_BASE were 1 (the
  specification's B = max(1, SHIFT_BASE)).
* When the first capture block after a reset starts is not stated. The bench
  accepts BLOCK_SEEN set or clear in STATUS after a reset.
* The interpolation's previous sample after a reset is not stated, so
  FRACTION is 0 in every check that follows a reset.
* A core reset during a read may return 0 or the value read. Both are
  accepted, as the interface document allows.
* The size of ALIGN_EN's step of FRACTION is not given. The block moves it
  by 16 (1/16 of a sample) per block. The amplifier's memory term (0.06 of
  the sample before) lies inside the C/16 dead band, so in the adapt run
  DELAY stays at 0 over four blocks of ALIGN_EN. The run requires it to stay
  within four steps of 0, and then writes DELAY and GAIN_PHASE back. A copy
  with the faulty side term described below and a step of 32 failed that
  check (``DELAY reads 00008000 after four aligned blocks from 0``).
* The secant slope is scaled for SHIFT_BASE 12 (a slope of 4096 then asks
  for the step q). With a smaller SHIFT_BASE the loaded slopes overshoot,
  so the secant phase runs at SHIFT_BASE 12.

Results
-------

The runs below were taken at commit 6052ef1, after the estimator's fix.
Every run passed in Verilator (``make bench``) and in the four-state
simulator (``make bench-fourstate``), and the full sign-off of run 025
passed its bench, gate-level, coverage and mutant groups. The runs from all
ones and from random start states (``--x-initial unique``, seeds 1, 2, 3, 7
and 11) were last made at commit 7e1501e, before the fix, and all passed
then.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Ones, random
     - Four-state
     - Figures (Verilator, four-state)
   * - workload
     - pass
     - pass
     - pass
     - tx_samples_per_kcycle 1000, latency_cycles 7
   * - stalls, seeds 1 and 2
     - pass
     - pass
     - pass
     - latency_cycles 7
   * - registers
     - pass
     - pass
     - pass
     - latency_cycles 7
   * - tables, seeds 1 and 3
     - pass
     - pass
     - pass
     - latency_cycles 7
   * - adapt
     - pass
     - pass
     - pass
     - error_power_first 2567 and 2545, error_power_last 89 and 86
   * - resets, seeds 1 and 4
     - pass
     - pass
     - pass
     - latency_cycles 7
   * - uplink
     - pass
     - pass
     - pass
     - latency_cycles 7
   * - reset X check
     -
     -
     - pass
     -

ERROR_POWER after each commit of the adapt run was 2567, 837, 434, 265, 118
and 89 in Verilator. With the two directed checks, ``make bench THREADS=4``
took 18.4 s from a clean build and 2.4 s for the ten runs alone, on a
machine with a load average of about 11. The four-state simulator ran the
ten in 4.9 s. With these checks the ten runs were repeated in Verilator from
all ones and from random starts (seeds 1, 2, 3, 7 and 11, 60 runs) and in the
four-state simulator, and all pass. ``make function-checks`` then passed its
design, bench, coverage and mutant groups, with the figures that stood
before the alignment check. The netlist runs were not repeated.

With the alignment check as well, ``make bench THREADS=4`` took 16.3 s from
a clean build, of which the ten runs took 2.0 s (load average about 6), and
the four-state simulator ran the ten in 3.8 s. The ten runs pass in
Verilator, from all ones and from random starts (seeds 1, 2, 3, 7 and 11,
60 runs), and in the four-state simulator. The tables run also passed with
seeds 1 to 24. The figures in the table below come from
``signoff run signoff/marshwort_dpd.toml --only design,bench,coverage,mutants
--out build/signoff/mutants`` at commit 7e1501e, which passed all four
groups.

Before every input and reset had a value from time 0, every run failed from
all ones on the synthesized netlist and on the RTL. The resets then started
released, so the block was never reset and the bench judged its outputs at
once::

  ERROR at 20.0 ns (core cycle 2): tx_out_valid is high during init
  ERROR at 20.0 ns (core cycle 2): tx_in_ready rose 2 cycles after the core reset ended, before init can have written the tables

From random start states some seeds failed the same way (seed 7 gave
``reg_ack is high with no request waiting for it`` at 60 ns in all ten runs).
With the start state defined, each run makes 21 to 31 more checks than
before, which are the reset checks of the first reset. The ten runs also
pass on the synthesized netlist from all ones and from three random starts
(40 runs). The final netlist has not been run with this bench yet.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Result
     - Bar
   * - coverage, lines
     - 99.6% (1039 of 1043)
     - 90%
   * - coverage, branches
     - 98.3% (404 of 411)
     - 90%
   * - mutants, all
     - 29 of 30 caught (97%)
     - 26 of 30
   * - mutants, control
     - 19 of 20 caught (95%)
     - 14 of 20

The points left uncovered are the carries of ALIGN_EN's FRACTION step into
INTEGER, the reset synchronizers' scan bypass, the saturation of the 48-bit
secant sums and of the term count, and a host request that arrives just as
a tap's port returns to idle. The downward step of FRACTION, uncovered
while the side term was faulty, is now reached.

The draw was the same as before the alignment check. Of its four survivors,
the two in the estimator's alignment loads (delay_load taken in DIVIDE, and
R_Q cleared to 2^18 at a block start) are now caught by the tables run, as
described above. The other two change nothing at the block's ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - ``dpd_divider.sv:66``, ``negative`` inverted
     - The inversion sits on the flop's output, which also feeds its own hold
       path, so the stored sign flips on every cycle between starts. The
       quotient reads the sign only at the 16th edge after the last start,
       after 15 flips, when it has its right value again, and the estimator
       never starts a division before the last one is done. A scratch copy
       in which only the readers see the inverted sign failed the tables and
       adapt runs (``GAIN_PHASE reads ffd9eede after alignment``).
   * - ``dpd_update_engine.sv:358``, tap 0's ``term_valid`` never reset
     - The term's values are reset, so a flag left set would add zero to NUM
       and DEN and one to TERMS. It never lasts that long. In functional mode
       the synchronized reset is low across at least one core_clk edge, at
       which the flag loads 0 from the reset delta_valid, and the flag
       itself keeps the clock gate open. Without such an edge (test_mode) the
       term lands at the first edge after the release, and the estimator
       clears the sums with its first block start one edge later at the
       earliest, before any block can be divided.

Both were also run in scratch benches with the original and the mutated
block side by side on the same inputs, comparing every output at every
core_clk and reg_clk edge after the first 40 cycles. Neither differed in any
of the ten runs, nor did tap 0's secant sums in any cycle. That includes two
extra tables runs in which the scratch bench pulled core_rst_n low right
after each of two edges that left a secant term in flight.

While the block was brought up, the bench failed on these points of the
RTL, each since changed:

.. list-table::
   :header-rows: 1

   * - Run
     - Failure
     - Change
   * - registers, uplink
     - STATUS read 0x00000009 after a core reset with no paired sample
     - BLOCK_SEEN set at a block end only (daffc8b)
   * - tables
     - the second batch of updates lost pairs at a capture-block boundary
       (tap 0 bin 10 counted 34 against the model's 42)
     - tables keep updating through a block end (8e1b8b0)
   * - tables
     - FRACTION stepped up in the aligned block whose observations are late
       (``DELAY 00006800 ... model 00004800 from the same pairs (S -62871)``)
     - the estimator's side term formed as a signed product (eda11fc)

The last fault was in the side term of the estimator,
``side_term <= est_side_valid ? ... : '0``. The unsized ``'0`` is unsigned,
so the whole conditional was unsigned and its products were formed from
zero-extended operands. A negative sample then counted as a large positive
number, S was positive nearly always, and FRACTION only stepped up. The
uncovered downward step pointed to it as well. The adapt run had required
DELAY to have moved after four blocks of ALIGN_EN, a requirement formed on
the faulty step that follows from no document, and it was replaced by the
check of four steps at most described under Runs.

Not checked
-----------

* The estimator's alignment is checked exactly only in the two blocks of
  the tables run. Under adaptation (adapt run) c is checked only for a sane
  value and DELAY for at most four steps from 0, because the bench does not
  follow the pairing there exactly.
* While AUTO_COMMIT runs under traffic, tx_out is checked for order and
  timing only, until the host has read the live words back.
* Scan shift is not simulated here.
* A request raised during a core reset is raised at two random reg_clk
  edges of the reset and two of init in each resets run, not at every edge.
* After a core reset the core takes a request only once it has seen the
  request level low. The front end already holds the level low through
  reset and init while reg_clk runs, so this condition cannot show in the
  bench. A scratch copy without it passed all ten runs. Showing it needs
  reg_clk stopped during the core reset, which the bench never does.

Known weaknesses
----------------

These are properties of the design as specified, found by the runs or by
reasoning, and not faults of the RTL against its specification.

* After a reset of the observation side alone, the samples in flight in the
  radio's feedback loop are lost, and the pairing stays off by that number
  until the host corrects INTEGER. ERROR_POWER shows the offset (the adapt
  run measures it for INTEGER 2 against 0), but the block does not correct
  it by itself.
* A loss of pairing (PAIRING_LOST) while transmitting leaves the pairing
  off in the same way, because the samples then in the radio's loop are no
  longer counted. Every later observation is then paired with the wrong
  sample, so ERROR_POWER stays high while transmission continues, and with
  ADAPT_EN on the tables adapt on the wrong errors. Once transmission pauses
  for longer than the loop's delay, the observations still in flight meet
  outstanding 0 and are discarded, and the pairing is right again. This
  follows from the pairing rule and was not run in the bench. A loss needs a radio that breaks its
  rule of one observation per sample with at most 62 in flight, or an
  observation clock fast enough to overflow the FIFO. After PAIRING_LOST the
  host pauses transmission for longer than the loop's delay, or corrects
  INTEGER.
