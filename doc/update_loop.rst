Update engine and loop
======================

Every tap has its own update engine (``dpd_update_engine``, instance
``u_update`` in each ``u_tapK``). For every error that arrives while
adaptation runs, it projects the error onto the tap's sample and scales it by
the tap's slope into a step T. The shadow gain of the sample's bin then moves
towards the live gain plus T, by a weight 2^-n that shrinks as the bin's
count grows, so over a capture block the shadow word settles near the live
gain plus the mean step, within about half the last move's unit. The shadow and count tables are read on port 1 and
written on port 0, one update per cycle, so an update often reads a bin whose
last one or two updates have not reached the SRAM yet. The read-modify-write
loop (``u_loop``) forwards those values. The engine reads the live gain of
the bin on live port 0 and sums the secant terms of the first hit of each bin
after a commit.

Pipeline
--------

Edges are counted from the edge A at which upd_valid and adapt_run are both
high. The engine never stalls, so every update takes exactly these edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers
     - Work in the cycle that follows
   * - A
     - accept (bin, e, r_k, slope, SHIFT_BASE)
     - q = sat_12((e * conj(r_k)) >>> 11)
   * - A+1
     - projection
     - product s * q (29 bits), live read address on the SRAM pins
   * - A+2
     - step product, live SRAM captures the read
     - step T, shadow and count read addresses on the SRAM pins
   * - A+3
     - live gain, loop wait stage (T), SRAMs capture the reads
     - target B = G_live + T, forward compares for the next cycle
   * - A+4
     - registered read data, B, forward selects
     - loop: new gain and count, write data on din0
   * - A+5
     - SRAMs capture the writes, write history, secant differences dG and dq
     - secant products
   * - A+6
     - secant products
     - sums
   * - A+7
     - NUM, DEN, TERMS
     -

The update rule and the secant sums are those of the specification (Update
and Secant slope). T is formed outside the loop, from the registered product,
with SHIFT_BASE 0 taken as 1. The live table does not change while
adaptation runs, so its read is issued one cycle before the shadow and count
reads and its data is ready when the loop's wait stage needs it. The count
word keeps the new q as the bin's previous error, so the write of count
port 0 carries count' and prev' together.

Forwarding
----------

A write captured at edge E is seen by a read captured at E+1. An update
accepted one cycle after another of the same bin reads at A+4, before the
first one's write at A+5 has landed, and needs its value from distance 1. An
update accepted two cycles after reads at A+5, at the same edge as the write.
The SRAM then returns undefined data (the simulation model returns the word
inverted), and the value comes from distance 2. From three cycles on, the
SRAM holds the value.

The loop keeps the last two writes (bin, gain, count, previous error, valid)
as a history. Distance 1 wins over distance 2. The match uses the write enable
as well as the bin, so a suppressed write is never forwarded and the SRAM or
the older entry supplies the value.

Example: bin 42 holds G = (1000, -200) with count 5 (n = 2, R = 2), and
its live gain is (960, -160). Three updates of bin 42 are accepted at edges
10, 11 and 13, with steps T of (100, -40), (60, 20) and (-40, 0).

.. list-table::
   :header-rows: 1

   * - Update
     - Read
     - Loop cycle
     - Source
     - G_live + T - G + R
     - New gain, count
     - Write
   * - U1 (edge 10)
     - 13
     - 14 to 15
     - SRAM
     - (62, 2), shifted by 2
     - (1015, -200), 6
     - 15
   * - U2 (edge 11)
     - 14
     - 15 to 16
     - distance 1 (U1)
     - (7, 62), shifted by 2
     - (1016, -185), 7
     - 16
   * - U3 (edge 13)
     - 16
     - 17 to 18
     - distance 2 (U2)
     - (-94, 27), shifted by 2
     - (992, -179), 8
     - 18

U3's read and U2's write of bin 42 are both captured at edge 16, so U3's read
data is discarded. The forward selects in each row are decided one cycle
before the loop cycle, from the bin in the wait stage and the bins of the
write being prepared and of the last write.

Pause and hand-over
-------------------

When adapt_run falls, the engine accepts no new update and finishes those in
flight. adapt_idle is high when no update is between the accept register and
the loop's write, that is from the cycle after the last write has been
captured. The tap hands port 0 to another writer only while adapt_run is low
and adapt_idle is high, and in exactly that state the engine clears the
write history, so a value that the other writer replaces is never forwarded.
History entries also age out by themselves two cycles after their write.
The live read is issued from the projection stage, which adapt_idle counts
too. After a pause the first reads are captured at A+2 (live) and A+3
(shadow and count), so any write that another writer issued before
adapt_run rose has landed.

The engine runs on its own gated clock (``dpd_clock_gate``, scan_en on the
test enable). The clock runs while an update is accepted or in flight, while
the history holds an entry, while secant terms are on their way to the sums,
and at secant_clear. A clear therefore always acts, and the history is
cleared before the clock stops.

A secant term is summed only when the loop's source count is zero (count'
is 1) and the step dG = G_live - G is not zero in I or Q. NUM and DEN
saturate at 48 bits (DEN at the largest positive value, since it only grows)
and TERMS counts the summed terms, saturating at 65535. secant_clear loads
the sums at its edge with the term that lands there, or with zero. A term
that lands while secant_hold is high, during the estimator's divisions at a
block end, is dropped, so the sums stay still while they are read.

Restructuring
-------------

The reference loop, ``dpd_update_loop_ref``, does everything in the loop
cycle: compare the bin with both history entries, select the source, find the
count's highest bit n, form G_live + T - G + 2^(n-1), shift it by n, add G at
19 bits and saturate. It follows the specification's update rule and changes
only with that rule (it was frozen first for the earlier rule without the
live gain, and frozen again when the rule changed). ``dpd_update_loop`` has
the same ports and the same cycle behaviour and moves what it can out of the
loop cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - Reference
     - Restructured
   * - forward compare
     - in the loop cycle
     - in the wait cycle, registered as forward_match_1 and forward_match_2
   * - target B = G_live + T
     - in the loop cycle
     - in the wait cycle, registered
   * - weight n
     - priority encoder on the selected count
     - one-hot per source, registered: from the SRAM output, from count_next and from the last write's count
   * - distance-2 result
     - in the loop cycle
     - finished a cycle early from the last write and registered
   * - new gain
     - subtract, shift, add, saturate
     - one three-operand add, then the shift and the saturation

The new gain G + ((B + R - G) >>> n) equals (B + G * 2^n + R - G) >>> n,
because G * 2^n only changes bits above the shift. The loop forms it as
B + ((G << n) | R) + ~G + 1. The rounding bit R = 2^(n-1) lies below the
lowest bit of G << n, so it is ORed in, and the +1 is the adder's carry-in.
What remains in the loop cycle is a one-hot select of G << n, a carry-save
stage, one 22-bit add, a one-hot select of the shifted sum and the
saturation.

The write enable (loop_write_enable), the forward selects (forward_match_1,
forward_match_2) and the count update (count_next) are separate signals. The
distance-1 compare for the next cycle already includes loop_write_enable.

Equivalence proof
-----------------

``make loop-proof`` proves the restructured loop sequentially equivalent to
the reference: from a reset, for every input sequence, all outputs are equal
in every cycle, including the write data when no write is enabled. Yosys
elaborates both designs (``proof/reference.ys``, ``proof/candidate.ys``). The
reference stays as word-level cells, and the restructured loop is lowered to
Yosys's gate cells, which is the form the equivalence checker takes for its
candidate. The equivalence checker then proves the pair with free register
correspondence, starting from one reset cycle. Its tool commands are in
``tools/proof.mk``.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Result
     - Time
   * - ``rtl/dpd_update_loop.sv``
     - equivalent, certificate accepted by the checker
     - 5 min 7 s
   * - a copy without the history clear in the distance-2 compare
     - not equivalent, first difference on count_wr_data[0]
     - 2 s

The checker is set to 4 threads but used about 6.5 cores on average in the
passing run. Under the earlier update rule the proof also found a real fault
in the first restructured loop: a shift inside an unsigned comparison did not
extend the sign.

Timing
------

The loop path runs from the registered read data or a history register to the
din0 pins of the shadow and count SRAMs. The engine was synthesized alone with
the project's synthesis script at ss_100C_1v60 and a 13.333 ns clock, and
the netlist was timed with OpenSTA using 0.4 ns of setup uncertainty and a 5%
derate. The din0 setup (0.103 ns times 1.1), the port-0 select in the tap and
the wire to the SRAM are modelled as a 1.5 ns output delay (0.5 ns, 0.4 ns
and 0.6 ns). SRAM read data is taken as arriving 7.7 ns after the rising
edge. Wires are estimated by fan-out alone, and the SRAM's timing comes from
its typical-only view, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Loop to din0
     - Worst path of the engine
     - Cells
   * - engine, restructured loop, 13.333 ns
     - +3.40 ns (from hist1_shift, arrival 8.03 ns)
     - +1.28 ns (forward select to the secant difference)
     - 9,797
   * - engine, reference loop, 13.333 ns
     - +3.25 ns (arrival 8.18 ns)
     - +1.23 ns (secant sum)
     - 9,123
   * - loop alone, restructured, synthesized for 6 ns
     - +5.76 ns (arrival 5.67 ns)
     -
     - 3,200
   * - loop alone, reference, synthesized for 6 ns
     - +3.70 ns (arrival 7.73 ns)
     -
     - 1,709

At the target clock the synthesis trades spare time for area, so the first
two rows show what it left, not what the loop needs. The runs at 6 ns show
the shortest loop each form reaches: the restructured loop is 2.1 ns faster,
for about 1,500 more cells when synthesized for speed and about 700 more at
the target clock. The slack left is for the wires across the loop channel.
The routed figures are in the next section.

Routed timing
-------------

Release 1.2 (run 069)
~~~~~~~~~~~~~~~~~~~~~

These figures are from run 069, the clean ``make signoff`` of release 1.2
(the estimator's block end taken once, and a buffer at every data port),
written by ``make loop-timing`` as described under release 1.0 below. Its
worst slacks agree with sign-off's to 0.1 ps:

.. list-table:: Worst slacks against sign-off, run 069 (ns)
   :header-rows: 1

   * - Corner
     - Check
     - This script
     - Sign-off
   * - ss_100C_1v60
     - setup
     - +1.3599
     - +1.3599
   * - ss_100C_1v60
     - hold
     - +0.4874
     - +0.4874
   * - ff_n40C_1v95
     - setup
     - +4.7891
     - +4.7891
   * - ff_n40C_1v95
     - hold
     - +0.1190
     - +0.1190

.. list-table:: Worst loop paths at ss_100C_1v60, run 069 (ns)
   :header-rows: 1

   * - Tap
     - Endpoints
     - Slack
     - Start
     - End
   * - ``u_tap0``
     - shadow and count port 0
     - +1.629
     - ``u_tap0.u_update.u_loop.hist1_gain_q[1]``
     - ``u_tap0.u_shadow.u_macro/din0[27]``
   * - ``u_tap0``
     - loop registers
     - +1.819
     - ``u_tap0.u_update.u_loop.wait_step_i[0]``
     - ``u_tap0.u_update.u_loop.hist2_sum_i[11]``
   * - ``u_tap1``
     - shadow and count port 0
     - +1.580
     - ``u_tap1.u_update.u_loop.forward_match_1``
     - ``u_tap1.u_shadow.u_macro/din0[10]``
   * - ``u_tap1``
     - loop registers
     - +1.689
     - ``u_tap1.u_update.u_loop.wait_step_i[0]``
     - ``u_tap1.u_update.u_loop.hist2_sum_i[5]``
   * - ``g_tap2.u_tap2``
     - shadow and count port 0
     - +1.693
     - ``g_tap2.u_tap2.u_update.u_loop.forward_match_1``
     - ``g_tap2.u_tap2.u_shadow.u_macro/din0[26]``
   * - ``g_tap2.u_tap2``
     - loop registers
     - +1.688
     - ``g_tap2.u_tap2.u_update.u_loop.wait_step_i[1]``
     - ``g_tap2.u_tap2.u_update.u_loop.hist2_sum_i[1]``

Every tap's worst write path ends at a din0 pin of its shadow SRAM, and in
taps 1 and 2 it starts at forward_match_1, as in the earlier releases. The
worst loop path is now tap 1's, at +1.580 ns, 0.22 ns behind the block's
worst path and outside the block's ten worst below.

.. list-table:: Worst setup endpoints of the block at ss_100C_1v60, run 069 (ns)
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Rank
     - Slack
     - Start
     - End
     - What the path does
   * - 1
     - +1.360
     - ``g_tap2.u_tap2.u_engine.psum_i[1]``
     - ``u_tap1.u_engine.psum_i[28]``
     - tap 2's partial sum into tap 1's E5 add, across the tap 2 to tap 1 channel
   * - 2
     - +1.364
     - ``u_tap0.u_update.u_loop.forward_match_1``
     - ``u_tap0.u_update.delta_projection_q[11]``
     - tap 0's forwarding flag into the secant's dq, outside the loop
   * - 3
     - +1.369
     - ``u_regs.gain_q[1]``
     - ``u_aligner.partial_iq[26]``
     - the aligner's product of c and the interpolated feedback
   * - 4
     - +1.373
     - ``u_aligner.upd_ref0_i[7]``
     - ``u_estimator.center_term[13]``
     - the estimator's centre term, two products of the reference and the interpolated feedback
   * - 5
     - +1.383
     - ``u_tap0.u_update.project_i[2]``
     - ``u_tap0.u_update.read_product_i[20]``
     - tap 0's step product s_k * q_k, a complex multiply
   * - 6
     - +1.391
     - ``u_aligner.upd_ref0_i[5]``
     - ``u_estimator.corr_ii[24]``
     - the estimator's lag-0 correlation product
   * - 7
     - +1.403
     - ``u_tap0.u_update.project_i[2]``
     - ``u_tap0.u_update.read_product_i[26]``
     - as rank 5
   * - 8
     - +1.414
     - ``u_tap0.u_update.project_i[2]``
     - ``u_tap0.u_update.read_product_i[28]``
     - as rank 5
   * - 9
     - +1.414
     - ``u_tap0.u_update.project_q[0]``
     - ``u_tap0.u_update.read_product_i[27]``
     - as rank 5
   * - 10
     - +1.423
     - ``u_tap1.u_engine.psum_i[1]``
     - ``u_tap0.u_engine.psum_i[28]``
     - tap 1's partial sum into tap 0's E5 add, across the tap 1 to tap 0 channel

Every path of the list is a multiply, or an add of products, between
registers, and none rests on the SRAM model.

.. list-table:: Worst hold endpoints of the block at ff_n40C_1v95, run 069 (ns)
   :header-rows: 1

   * - Rank
     - Slack
     - Start
     - End
   * - 1
     - +0.119
     - ``u_aligner.window_p1[29]``
     - ``u_aligner.upd_bin1[5]``
   * - 2
     - +0.126
     - ``u_refq.ref_bin[7]``
     - ``u_aligner.history[0][31]``
   * - 3
     - +0.128
     - ``obs_i[10]``
     - ``u_aligner.u_fifo.in_i[10]``
   * - 4
     - +0.130
     - ``obs_q[7]``
     - ``u_aligner.u_fifo.in_q[7]``
   * - 5
     - +0.131
     - ``u_refq.ref_q[5]``
     - ``u_aligner.history[0][17]``

No loop path is among the five worst hold endpoints. Three are register to
register paths into the aligner, and two are observation inputs from their
pins to the FIFO's input registers. All five sit under the 0.15 ns margin to
which the layout's hold repair works.

Release 1.0 (run 045)
~~~~~~~~~~~~~~~~~~~~~

These figures are from run 045, a clean ``make signoff`` of release 1.0's
layout, timed on its final netlist with the parasitics that sign-off
extracted from its final layout, one corner per OpenSTA session.
``make loop-timing`` runs ``flow/loop_timing.tcl`` in functional mode with
propagated clocks and the SDC's derate (5%, and 10% on the SRAM's own
delays), at ss_100C_1v60 for setup and at ff_n40C_1v95 for hold, and
``flow/loop_timing_table.py`` turns the reports into the tables below. The
step reads what the sign-off command leaves in ``build/signoff/marshwort_dpd``
(the SPEF of each corner and ``report.json``), so ``make signoff`` runs it
right after signoff-base. It fails when a SPEF is missing or belongs to
another layout, when a report line or section is missing or not understood,
and when its worst slacks differ from sign-off's by more than 5 ps. For run
045 they agree to 0.1 ps:

.. list-table:: Worst slacks against sign-off, run 045 (ns)
   :header-rows: 1

   * - Corner
     - Check
     - This script
     - Sign-off
   * - ss_100C_1v60
     - setup
     - +1.2313
     - +1.2313
   * - ss_100C_1v60
     - hold
     - +0.5034
     - +0.5034
   * - ff_n40C_1v95
     - setup
     - +4.8783
     - +4.8783
   * - ff_n40C_1v95
     - hold
     - +0.1259
     - +0.1259

A loop path starts at any register of ``u_loop``. Its write endpoints are
din0, addr0, csb0 and web0 of the same tap's shadow and count SRAMs. wmask0
is tied high, so it has no path. Its register endpoints are the D pins of
``u_loop``'s own registers. The write endpoints rest on the SRAM's
typical-only view (setup 0.103 ns), so those figures are estimates. The
register endpoints do not involve the SRAM model.

.. list-table:: Worst loop paths at ss_100C_1v60, run 045 (ns)
   :header-rows: 1

   * - Tap
     - Endpoints
     - Slack
     - Arrival
     - Required
     - Start
     - End
   * - ``u_tap0``
     - shadow and count port 0
     - +1.608
     - 14.973
     - 16.582
     - ``u_tap0.u_update.u_loop.forward_match_1``
     - ``u_tap0.u_shadow.u_macro/din0[7]``
   * - ``u_tap0``
     - loop registers
     - +1.546
     - 14.612
     - 16.158
     - ``u_tap0.u_update.u_loop.hist1_count[3]``
     - ``u_tap0.u_update.u_loop.hist2_sum_q[12]``
   * - ``u_tap1``
     - shadow and count port 0
     - +1.527
     - 15.034
     - 16.561
     - ``u_tap1.u_update.u_loop.forward_match_1``
     - ``u_tap1.u_shadow.u_macro/din0[3]``
   * - ``u_tap1``
     - loop registers
     - +1.623
     - 14.543
     - 16.166
     - ``u_tap1.u_update.u_loop.wait_step_q[0]``
     - ``u_tap1.u_update.u_loop.hist2_sum_q[9]``
   * - ``g_tap2.u_tap2``
     - shadow and count port 0
     - +1.326
     - 15.018
     - 16.345
     - ``g_tap2.u_tap2.u_update.u_loop.forward_match_1``
     - ``g_tap2.u_tap2.u_shadow.u_macro/din0[23]``
   * - ``g_tap2.u_tap2``
     - loop registers
     - +1.440
     - 14.754
     - 16.194
     - ``g_tap2.u_tap2.u_update.u_loop.wait_step_i[0]``
     - ``g_tap2.u_tap2.u_update.u_loop.hist2_sum_i[0]``

In every tap the worst write path starts at forward_match_1 and ends at a
din0 pin of the shadow SRAM. After a buffer tree of two to five inverters,
forward_match_1 chooses between the SRAM's gain and weight and the last
write's, ahead of the first full adder, so in the netlist the forward select
picks the adder's operands rather than one of two finished sums. The path
then runs through the carry-save stage and the 22-bit add, the one-hot shift
select and the saturation, the distance-2 select (forward_match_2 and
hist2_sum), the port-0 select in the tap and the wire to din0.

The loop registers are clocked through the engine's clock gate. In these
checks their clock arrives 0.30 ns to 0.51 ns after the SRAM's clk0, derate
included. The reconvergence pessimism gives back 0.07 ns to 0.23 ns of it,
and the rest is lost from the cycle. Tap 2 is the worst of the three mainly
for this reason. Its logic is within 0.05 ns of tap 0's, but its clk0
arrives earliest of the three and, unlike tap 0's, shares only the top of
the tree with the loop's clock.

.. list-table:: Worst write path of each tap, run 045, ss_100C_1v60 (ns)
   :header-rows: 1

   * - Stage
     - ``u_tap0``
     - ``u_tap1``
     - ``g_tap2.u_tap2``
   * - Launch clock at forward_match_1
     - 3.954
     - 3.958
     - 3.956
   * - Clock to Q
     - 0.788
     - 0.949
     - 0.692
   * - Logic and wires to din0
     - 10.231 (33 cells)
     - 10.127 (32 cells)
     - 10.370 (30 cells)
   * - Capture clock at clk0, less the period
     - 3.527
     - 3.659
     - 3.443
   * - Reconvergence pessimism removed
     - 0.225
     - 0.072
     - 0.072
   * - Uncertainty and setup
     - 0.503
     - 0.503
     - 0.503
   * - Slack
     - +1.608
     - +1.527
     - +1.326

The worst register path of every tap ends at hist2_sum, the distance-2
result finished a cycle early. In taps 1 and 2 it starts at the wait
stage's step T and runs through two adds in series, B = G_live + T and then
the three-operand add with the last write's gain, followed by the shift
select and the saturation. In tap 0 it starts at the last write's count,
whose weight n selects the shifted gain, and synthesis has merged
B = G_live + T into the same carry-save stage.

The loop is not among the ten worst setup endpoints of the block. Its worst
path (+1.326 ns in ``g_tap2.u_tap2``) is 0.095 ns better than the block's
worst (+1.231 ns) and 0.044 ns better than the tenth. All ten are
one-cycle multiplies.

.. list-table:: Worst setup endpoints of the block at ss_100C_1v60, run 045 (ns)
   :header-rows: 1

   * - Rank
     - Slack
     - Start
     - End
   * - 1
     - +1.231
     - ``u_aligner.upd_ref0_i[0]``
     - ``u_estimator.corr_ii[19]``
   * - 2
     - +1.239
     - ``g_tap2.u_tap2.u_update.project_i[2]``
     - ``g_tap2.u_tap2.u_update.read_product_i[26]``
   * - 3
     - +1.256
     - ``u_tap0.u_update.project_slope_i[0]``
     - ``u_tap0.u_update.read_product_q[14]``
   * - 4
     - +1.257
     - ``u_aligner.upd_ref0_i[0]``
     - ``u_estimator.corr_ii[23]``
   * - 5
     - +1.261
     - ``g_tap2.u_tap2.u_update.project_i[2]``
     - ``g_tap2.u_tap2.u_update.read_product_i[24]``
   * - 6
     - +1.261
     - ``g_tap2.u_tap2.u_update.project_i[2]``
     - ``g_tap2.u_tap2.u_update.read_product_i[25]``
   * - 7
     - +1.261
     - ``g_tap2.u_tap2.u_update.project_i[2]``
     - ``g_tap2.u_tap2.u_update.read_product_i[28]``
   * - 8
     - +1.270
     - ``u_aligner.upd_ref0_i[0]``
     - ``u_estimator.corr_ii[24]``
   * - 9
     - +1.277
     - ``u_tap0.u_update.project_i[1]``
     - ``u_tap0.u_update.read_product_q[26]``
   * - 10
     - +1.282
     - ``g_tap2.u_tap2.u_update.project_i[2]``
     - ``g_tap2.u_tap2.u_update.read_product_i[27]``

Ranks 1, 4 and 8 are the estimator's correlation product corr_ii, the
12-bit reference sample from the aligner (upd_ref0_i) times the 13-bit
interpolated feedback. Ranks 2, 5, 6, 7 and 10 are tap 2's step product
s * q at A+1 (read_product_i), and ranks 3 and 9 are the same product in
tap 0 (read_product_q). Every path of the list is between registers, so none
of them rests on the SRAM model.

.. list-table:: Worst hold endpoints of the block at ff_n40C_1v95, run 045 (ns)
   :header-rows: 1

   * - Rank
     - Slack
     - Start
     - End
   * - 1
     - +0.126
     - ``u_estimator.u_divider.remainder[16]``
     - ``u_tap1.u_update.secant_num_q[25]/SCD``
   * - 2
     - +0.128
     - ``u_uplink.stage_north_i0[5]``
     - ``u_tap1.u_update.secant_terms[9]/SCD``
   * - 3
     - +0.129
     - ``u_uplink.stage_north_q1[6]``
     - ``u_tap0.u_update.secant_terms[13]/SCD``
   * - 4
     - +0.133
     - ``u_uplink.stage_north_q0[13]``
     - ``u_tap0.u_update.secant_terms[2]/SCD``
   * - 5
     - +0.133
     - ``u_output.store_i[2][2]``
     - ``u_output.store_i[6][4]/SCD``

No loop path is among the five worst hold endpoints. All five are scan hops,
a register's Q wired straight to the next register's scan input (SCD), which
are timed in functional mode as well. Ranks 1 to 4 end at the secant sums
and term counts of taps 1 and 0, whose clock comes through the update
engine's clock gate and arrives 0.19 ns to 0.22 ns after the launching
register's. Rank 5 is a hop inside the output buffer. All five sit just
under the 0.15 ns margin to which the layout's hold repair works.

The flow's final netlist leaves out the 154 antenna diodes that the
extracted layout holds. Each corner's log reports them as SPEF instances
that are not found (for example ``instance ANTENNA_92:DIODE not found``),
so their pin load is missing on those nets, and the worst slacks still
agree with sign-off's. The ECO revision, the typical corner and the scan
shift mode were not timed by this step.

Unit testbench
--------------

``tests/update_engine_tb.sv`` runs the engine with three table SRAMs (the
project's SRAM model) and a host writer on port 0, as in the tap. A model of
the update rule is applied at every accepted update, and every write, the
secant sums in every cycle and the final contents of both tables are checked
against it. Bins are drawn mostly from 42, 43 and 7, so forwards at both
distances and same-edge collisions are frequent. Adaptation pauses at random
while the host writes the bin that is then updated first, secant_clear and
scan_en toggle at random, and one reset falls in the middle of the traffic.
During a pause the host either swaps the live and shadow words of a bin and
clears its count as a commit does, writes the same word to both as a warm
start does, or writes random words. The bench fails unless distance-1 and
distance-2 forwards, collisions, saturation, an update right after a host
write, summed secant terms, first hits with a zero step and a stopped clock
have all occurred.

It runs under Verilator in under a second after a build of about 20 s, with the
kit's cell models for the clock gate::

    verilator --binary --timing -DFUNCTIONAL -DUNIT_DELAY= --top-module update_engine_tb \
      tests/update_engine_tb.sv rtl/dpd_update_engine.sv rtl/dpd_update_loop.sv \
      rtl/dpd_clock_gate.sv rtl/dpd_sram_256x32.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
      $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
      $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
    obj_dir/Vupdate_engine_tb +seed=1

.. list-table::
   :header-rows: 1

   * - Run (seed 7)
     - Result
   * - restructured loop
     - pass, 28,393 updates, 8,409 distance-1 and 4,837 distance-2 forwards, 8,287 collisions, 411 secant terms
   * - reference loop in the engine
     - pass, same figures
   * - restructured loop without the distance-2 forward
     - fail at cycle 794, write data of bin 42 differs
   * - engine that also sums first hits with a zero step
     - fail at cycle 795, DEN and TERMS differ

Seeds 1 to 5 pass as well. With seed 3, line coverage reaches every line of
the loop and every line of the engine except the saturation of the secant
sums, which would take about 2^19 large terms in one block. The same bench
also passes in the simulator in four states (seed 1, with the same cell
models), where the collided read data is unknown and must not reach a write.

Timing after placement is not checked here.
