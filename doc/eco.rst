Marshwort-DPD late change: THRESHOLD on saturated bins
======================================================

Once a bin has been updated 255 times its gain has settled, and small errors
only move it back and forth. The late change lets the update loop skip such
updates. A new field, THRESHOLD, sits in UPDATE_CONTROL. An update of a bin
whose count is 255 is dropped when the larger error component is no bigger
than THRESHOLD. The radio customer takes the change only after PA
characterization, so both revisions are delivered: the base revision as it
was frozen, and the ECO revision, which is the same routed database with the
change patched in.

What the customer sees
----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x05
     - UPDATE_CONTROL
     - RW
     - 0x0000000C
     - 3:0 SHIFT_BASE (reset 12), 25:16 THRESHOLD (reset 0)

The rule is applied by each tap to the error that all three taps share,
e = sat_12(r - z), in its own units. An update is dropped when all of these
hold:

* THRESHOLD is not 0,
* the count that the loop reads for the bin is 255 (a value forwarded from
  one of the two previous updates of the bin counts, as it does for the
  gain),
* max(\|e_I\|, \|e_Q\|) is at most THRESHOLD.

A dropped update writes neither the shadow word nor the count word, so the
previous error stays too, and nothing is forwarded to the next update of the
same bin. For example, with THRESHOLD 40 an error of (-40, 12) at a saturated
bin is dropped and one of (41, 0) is applied. THRESHOLD 0, the reset value,
turns the check off, so the ECO revision behaves as the base revision until
software writes the field. In the base revision bits 25:16 read 0 and writes
to them are ignored.

Both revisions have the same ports, pins, outline, macros and clock-tree cells, so
chip integration can swap one GDS for the other.

How the patch is made
---------------------

The base revision's RTL, bench and scripts stay as they are, so make always
rebuilds the base database. The change is kept as patches in ``eco/``, which
make applies to a copy of ``rtl/``, ``tb/``, ``tests/`` and ``doc/`` under
``build/eco/src``. The patched bench adds a ``threshold`` run (two seeds),
and the frozen reference loop gets the same rule, so the loop proof is rerun
on the patched pair.

The copy is synthesized with the project's own synthesis script. The
netlist written from the routed base database is first compared with a fresh
synthesis of the unpatched sources, and the ECO stops unless every endpoint
matches, so the patch is always made against the database that it will be
applied to.

``eco/eco_patch.py`` then compares the database's netlist with the patched
synthesis. Both are simulated from the same random values at their ports,
register outputs and macro outputs, and an endpoint whose signature differs
is changed. For each changed endpoint it first tries a small form: the old
net, replaced by a new register's output or a constant wherever an AND of one
to three base nets is on. The register read-back of THRESHOLD is such a case,
because the old read data of bits 25:16 at UPDATE_CONTROL was 0, so each of
those ten bits becomes a mux and a select gate. Where no small form holds,
the endpoint's cone is copied from the new netlist until it meets a base net
with the same or the inverted signature. Gates that lose all their loads are
removed. Every reused net and rewired pin is then proved by an exact check,
and a counterexample joins the patterns for the next round until the check
passes.

The new registers are scan flops. Each takes a clock-tree leaf of its own
clock before legalization: among the 30 nearest leaves, the one whose sinks
are centred nearest to the flop, driven by a buf_4 or stronger with at most
0.18 ns of slew at ss, and with at most two new flops on a leaf. The flop is
then placed among that leaf's sinks and legalized there, and joins the scan
chain just ahead of the nearest scan flop on the same clock.

How the patch is applied
------------------------

``eco/eco_place_route.tcl`` runs on a copy of the routed base database. It
applies the patch, removes the fill, locks every existing cell and legalizes
the new cells alone, with the tie cells' padding in force for locked and new
cells alike. Each new flop is first put beside a sink of a strong clock
leaf, and then takes the reset branch of the nearest existing flop whose
reset reaches the same driver through buffers alone, because the branch
that the patch names can end far from the flop, and the repair would then
rebuild that whole branch. A repair then sizes the new cells and buffers the nets that the
patch touched, while every base cell and every other net is dont_touch. The
touched nets are routed again, antennas are repaired and fill is put back.
The base flow's own repair on the routed database (``flow/eco_repair.tcl``)
follows, on the ECO's own extraction, and then the flow's finishing steps
write the final DEF and GDS. The final netlist is proved equal to the patched
RTL, and the scan shift and reset checks are run on it.

``make eco`` runs all of this. Its sign-off configuration is
``signoff/marshwort_dpd_eco.toml``, with the same limits as the base
revision, a [frozen] table against the base 6_final.def, and the
specification's limit of 300 instances added or moved as its own goal.

The sign-off's synthesized netlist for this revision is the ECO netlist: the
routed base netlist with the patch applied, which the layout script writes
(``eco_patched.v``) once the new flops have their clock leaves and before
legalization and repair. The layout is made from that netlist, so the
equivalence group compares like with like, and the later steps may only
place, size, buffer and route. The fresh synthesis of the patched sources is
still made, because the patch is derived from it, but it is not the layout's
source. Compared with it, the equivalence group left 102 registers undecided
in run 030, all of them products of the update engines' projection
multipliers and the estimator's side term, because the patch keeps the base
multipliers and the fresh synthesis builds them differently. The ECO
netlist's function is covered by the ECO's own equivalence step (below)
and by the sign-off's rtl group, which compares the final netlist with the
patched sources.

The [frozen] exceptions are the base cells that the patch removes and the new
registers, which join the clock tree. The removed cells carry the names that
synthesis and repair gave them in the base layout, which change whenever the
base is rebuilt, and no pattern names them without exempting every cell. The
netlist comparison therefore writes the list (``build/eco/eco_frozen.toml``)
before the layout runs, so the layout script cannot widen it. Sign-off fails
any entry that matches no change, and the equivalence proof of the final
netlist covers each removal. The configuration can be read by
``signoff validate`` once ``make eco`` has written that file.

Equivalence proof
-----------------

The ECO netlist is the routed base netlist with a small patch, and the
patched RTL is the base RTL with a small change, so the proof is split at
the patch. Every comparison is combinational: each register, clock gate
and SRAM is cut, its outputs become inputs and its inputs compare points,
and the two sides are paired by name, which synthesis keeps. A compare
point is a register's next state, clock and asynchronous reset, a pin of
a clock gate or SRAM, or an output port. ``eco/eco_equiv.py`` makes three
comparisons, with scan held off:

.. list-table::
   :header-rows: 1

   * - Comparison
     - What it shows
     - Release 1.1 (run 065)
   * - unchanged: ECO final netlist against base final netlist
     - where the patch changed the netlist
     - 37,164 points, 22 changed, 100 new (the 25 new registers)
   * - scope: patched RTL against base RTL
     - where the change is in the RTL
     - 37,252 points, the same 22 changed, the same 100 new
   * - patched: ECO final netlist against patched RTL
     - the changed and new points are right
     - 122 points, all equal, with every undefined value of the RTL free

The 22 changed points are the chip selects of the shadow and count SRAMs,
the loops' ``forward_match_1`` and ``hist1_valid`` (three taps each) and
bits 25:16 of the register file's read data (THRESHOLD). The step fails on
any point that is undecided, removed, unpaired or different, and on a
point that the netlist changes where the RTL does not. Every other point of
the ECO netlist equals the base final netlist, which the base revision's
own proof (the equivalence checker, the same job as ``make final-equiv``) shows equal to
the base RTL, and the RTL there is unchanged. ``make eco`` runs that proof
first.

ABC decides each comparison by SAT sweeping and then one SAT call for each
point left, so the answer does not depend on a random draw. The split
takes about 6 minutes, and the step with the base proof and the faulty
copy about 15 (run 067). A faulty copy of the ECO netlist, with one
gate of the patch and one gate outside it changed, must fail with both
kinds of fault, and does (28 points changed outside the RTL change, 31
points differ from the patched RTL).

The split has limits that a whole proof would not have:

* It takes the base proof point by point. The equivalence checker proves the base pair
  with registers free rather than paired one to one, and its one-to-one
  mode fails on the output FIFO's read past its ten words, which the RTL
  leaves undefined (run 050). So the composition rests on the base
  netlist matching the base RTL at each point, with the registers paired
  by name, which no run has shown for the whole netlist: the same method
  showed 27,302 of 28,855 points of that pair equal and left the
  arithmetic cones and the FIFO's undefined reads open (run 065's record).
* In the scope comparison each undefined value of Yosys's elaboration is
  taken as 0 in both revisions, and the words that a read past an array's
  end selects are shared inputs named after their nets. An undefined value
  inside the change would make the scope comparison too lenient. The
  patched comparison leaves them free, and passes.

The equivalence checker's whole proof of the ECO netlist, which this step used until run
064, answered only in some tries, by its randomized search (runs 041 to
064). It can still be run by hand (``tools/README.rst``).

Testbench
---------

The ECO revision's bench lists twelve runs, the most that sign-off takes:
the base revision's runs without the second seeds of stalls and block_end,
whose paths the late change does not touch, and two threshold runs. The
base revision's sign-off runs those two seeds on the same transmit path and
estimator.

The patched bench checks the rule from the ports, as the rest of the bench
does. Its ``threshold`` run (seeds 1 and 5) reads back every shadow and
count word that the model's updates touched and compares it with the model.
Before its traffic, the run checks the bench's THRESHOLD rule against the
reference model: ``tests/cases/threshold_rule.hex``, which
``model/generate_cases.py`` writes from the model's ``threshold_drops`` and
``update_with_threshold``, holds 400 updates (the six examples of the
interface document first, then counts of 255, 254, 128 and 0 with errors
within THRESHOLD, at it, one above it and anywhere), and the bench's rule
and update must give the same gain and count word in every one. In the
ECO copy's bench run of this change (seeds 1 and 5), 52 of the 400 were
dropped and none differed. With the bench's compare changed from at most
THRESHOLD to below THRESHOLD in a scratch copy, both threshold runs failed
on this check (31 of 400 cases differ) before any traffic.
The run has four parts:

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Required
   * - batches
     - eight batches of 30 to 45 updates at bins with counts of 255, 251 to
       254 and at most 40, with THRESHOLD 0, 1, 1023 and five random values
       written while adaptation is off. Each error is within THRESHOLD, at
       it with a negative component, one above it or far above it.
     - the words equal the model's, and each kind of error occurs
   * - small errors
     - 30 errors within THRESHOLD at one saturated bin
     - the shadow and count words do not change
   * - writes in a stream
     - transmit samples from three bins (two at count 255, one at 250 to
       254) with their observations and adaptation on, while THRESHOLD is
       written four times, once to 0
     - the words equal the model's, with each error judged by the THRESHOLD
       in force when it was accepted
   * - flag edges
     - transmit samples from three bins at counts of 1 to 10 with adaptation
       on, while THRESHOLD is written six times, once to 0, and every error
       lies between the value in force and the next one
     - the bound check below finds no mismatch, and the words equal the
       model's
   * - biased errors
     - one saturated bin with 28 errors near +350 and 28 near -310 in a
       random order at THRESHOLD 320, from SLOPE 1.0 and SHIFT_BASE 12, and
       the shadow word starting at the live gain
     - every tap's words equal those that the large errors alone give, and
       tap 0 ends above the live gain and above the word that all errors
       give without the rule

A write of UPDATE_CONTROL crosses from reg_clk to core_clk, so the host
cannot tell at which core_clk edge a new THRESHOLD takes over. In the
writes in a stream case, the errors sent from 20 core_clk cycles before the
request until 4 cycles after the acknowledge are therefore judged alike by
the old and the new value (at most the lower one, or above the higher one).
The 20 cycles cover the observation FIFO and the aligner. Every other error
lies between the value in force and the one before or after it, so an error
judged by the wrong value changes a word. Each write was acknowledged 30 to
33 core_clk cycles after its request, and about 220 of the 405 to 440
updates of each run fell into these windows.

The case knows the time of a write only to within its request and
acknowledge, so it cannot tell the accept edge from one a few cycles
later. Scratch copies of the patched RTL that compare the error with
THRESHOLD delayed by 4, 12 or 24 core_clk cycles passed both seeds, and one
delayed by 40 cycles failed.
The loop proof does not cover this edge either, because both loops take
the flag as an input.

The exact edge is therefore checked inside the design. The bench file
``tb/threshold_edge_check.sv`` is bound into the top level, where the flag
is formed. At every core_clk edge at which a tap accepts an update
(``upd_valid`` with that tap's ``adapt_run``), it evaluates the rule on
``upd_err_i``, ``upd_err_q`` and the THRESHOLD register of the register file
as they are at that edge, exactly on the 12-bit components. It compares the
result with ``upd_small_error`` at the same edge and with each accepting
tap's ``accept_small_error`` after it, and raises $error on a mismatch. At
the end of every run it prints how many accept edges it checked, and a run
with none prints ``NO ACCEPT EDGE CHECKED``. A ``threshold`` run fails when
it did not see the flag both ways with THRESHOLD set.

The bind is compiled only with ``RTL_INTERNAL_CHECKS`` defined, which the
project's own bench runs (``make eco-rtl``, in both simulators) set. The
sign-off command also runs this bench on the synthesized and final netlists
and on mutated copies, where the bound names do not exist, so its bench,
gatesim and mutants groups run without the check.

The writes in a stream case keeps its errors near a write on one side of
both values, so the flag there does not depend on the edge. The flag edges
case does the opposite. Its bins stay far below 255, so no update is
dropped and the words do not depend on the edge, but each of its errors
lies between the old and the new value, so any accept near a write tells
the edges apart. In ``make eco-rtl`` the check counted these accept edges:

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Four-state
   * - workload
     - 6032
     - 6032
   * - stalls, seeds 1 and 2
     - 0, 0
     - 0, 0
   * - registers
     - 0
     - 0
   * - tables, seeds 1 and 3
     - 2811, 2806
     - 2748, 2955
   * - adapt
     - 3292
     - 3495
   * - resets, seeds 1 and 4
     - 756, 753
     - 753, 923
   * - uplink
     - 0
     - 0
   * - threshold, seed 1
     - 1371 (1154 with THRESHOLD set, 641 small)
     - 1375 (1152, 659)
   * - threshold, seed 5
     - 1350 (1136, 661)
     - 1378 (1161, 712)

No mismatch was found in any run. The stalls, registers and uplink runs
never turn adaptation on, so they print the warning and check nothing.
Only the threshold runs write THRESHOLD under adaptation.

The check failed on scratch copies of the patched RTL whose flag used
THRESHOLD delayed by 1, 4 or 24 core_clk cycles. In Verilator each copy
stopped at the first flag edges write, on seed 1 with::

    %Error: threshold_edge_check.sv:55: Assertion failed in marshwort_dpd_tb.dut.u_threshold_edge_check: threshold edge check: error (-12, 517) at THRESHOLD 709 gives flag 0, the rule gives 1

and on seed 5 with the error (-49, 749) at THRESHOLD 820. In the four-state
simulator the copy delayed by one cycle (seed 1) reported 24 mismatches and
exited with 1, although the bench's own port checks passed on it::

    ERROR: threshold_edge_check.sv:55: threshold edge check: error (-597, -85) at THRESHOLD 497 gives flag 1, the rule gives 0
    threshold edge check: 1375 accept edges, 1152 with THRESHOLD set, 659 small errors, 24 mismatches

With ``adapt_run`` tied to 0 in a scratch copy of the check, the threshold
run printed ``NO ACCEPT EDGE CHECKED`` and $error for a rule that was not
seen both ways, so Verilator printed ``%Error``, which fails the run.

With 28 large errors at a weight of 1/128, the word of tap 0 ends 28 above
the live gain in the I part, which the large errors alone also give, against
0 for all errors without the rule (seeds 1, 5 and 7 in Verilator, 1 and 5
in the four-state simulator). The run prints this as a line beginning
``biased errors at THRESHOLD 320``.

Each new check failed on a scratch copy, in Verilator, seeds 1 and 5:

* The bench's model took each new THRESHOLD one write late. Writes in a
  stream failed with 20 errors on seed 1 and 19 on seed 5, the first of
  them (seed 1)::

    ERROR at 605100.0 ns (core cycle 45380): THRESHOLD writes in a stream: shadow word of tap 0 bin 10 is 00bc0aba, model fa3b0f1a

* The patched RTL's flag was held at 0, so the rule was ignored. The
  batches, which come first, fail on this copy too and end the run at 20
  errors, so the copy left them out and ran the two new cases first. Both
  failed, among others with (seed 1)::

    ERROR at 239700.0 ns (core cycle 17977): tap 0 bin 42 after biased errors: shadow 02dd1316 count 003f80ff, the large errors alone give 02dd1332 and ff808eff
    ERROR at 243380.0 ns (core cycle 18253): tap 0 bin 42 ends 0 above the live gain, which does not follow the large errors (0 without the rule)
    ERROR at 271620.0 ns (core cycle 20370): THRESHOLD writes in a stream: shadow word of tap 0 bin 13 is f59c0ed6, model f65c1314

The twelve runs of the patched bench (its list before the block_end run)
took 2.6 s in Verilator, and 20.7 s
with the build, and all of ``make eco-rtl`` (both simulators and the loop
proof) took 71 s. The new cases were not run on the ECO netlists.

The sign-off's mutation run on this revision (run 031) caught 29 of 30
mutants over all modules and 18 of 20 in the control group. Two survivors
are the base revision's, explained in the verification notes. The third
drops the reset of ``forward_match_1`` in tap 1's update loop. That flop
steers the loop's source select on every edge, but it can differ from the
original only between a reset and the loop's first gated clock edge after
it, and in that window the memory and the first history stage both hold
their reset values (gain 0, count 0, shift 1), so both sources give the same
sum, old gain and old error. Every register that the select feeds is then
in reset or qualified by a valid that is 0 (the write enable, the history
valid, the first-hit flag), and the flop is reloaded from a compare that is
0 at the first edge after the release, before data_valid can rise. The
loop's clock gate is closed during a core reset, so the flop keeps its old
value through it, which the argument covers too.

A scratch bench outside the repository ran the original and this mutant top
side by side on the same stimulus and compared all 13 output ports at both
edges of every clock. All 12 runs, each with the flop powered up at 0 and
at 1, and 8 further runs that pulled core_rst_n low just after an edge with
a forward of a repeated bin in flight, showed no difference (about 10.4
million comparisons). The pair bench did report a difference when the
mutant's flop was forced to 1 in mid-run, so it can see one. It was not
run in the four-state simulator or with every tap mutated.

Results
-------

The ECO revision was built on the base layout of run 024 (commit b63d2b5).
The figures come from run 026 (the layout and timing groups of sign-off on
the final ECO layout) unless the table says otherwise. The run record has the
attempts before it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision (run 024)
     - ECO revision
     - Source
   * - patched bench, 12 runs, Verilator and four-state
     -
     - all pass
     - ``make eco-rtl``
   * - loop proof of the patched pair
     -
     - EQUIVALENT
     - ``make eco-rtl``
   * - changed endpoints, new registers
     -
     - 22, 25 (10 THRESHOLD bits, 5 flags a tap)
     - netlist comparison, 16 counterexamples
   * - cells added by the patch, removed
     -
     - 156, 24
     - netlist comparison
   * - cells added by the repairs
     -
     - 67 on the patch's nets, 14 on the routed database (12 hold buffers)
     - layout logs
   * - cells added, moved, resized
     -
     - 236, 0, 1 (at most 300 added or moved)
     - run 026, frozen
   * - setup, func, ss_100C_1v60
     - +0.410 ns
     - +0.410 ns
     - run 026
   * - hold, ff_n40C_1v95
     - +0.113 ns
     - +0.071 ns
     - run 026
   * - clock slew at tt_025C_1v80
     - 117.8 ps
     - 302.1 ps on 27 pins, over the 150 ps limit
     - run 026
   * - router violations, antennas
     - 0, 0
     - 0, 0
     - run 026
   * - power, workload at tt
     - 119.9 mW
     - 120.1 mW
     - run 026
   * - static IR drop, VDD
     - 0.42%
     - 0.42%
     - run 026
   * - final netlist against the patched RTL
     -
     - EQUIVALENT (split at the patch since run 065, see Equivalence proof)
     - ``make eco``
   * - scan shift through eight chains, reset check
     - pass
     - pass
     - ``make eco``

The full sign-off of the same layout (run 027) gave SIGNOFF FAIL: 28 groups
passed, among them bench, gatesim, coverage, mutants, rtl, frozen, DRC, LVS
and goals. It failed clocks (the slew above), equiv (88 registers of the
multipliers undecided against the resynthesized netlist, though rtl passed on
the same netlist) and record (no recorded run of this configuration yet), so
that layout was not signed off.

Second pass
-----------

The ECO was made again on the base layout rebuilt at commit 14e0a90, which
carries the estimator fix (run 029). With the first pass's leaf choice, one
flag flop of tap 0 was legalized 321 um from its buf_6 leaf, which put all
nine pins of that leaf at 202.8 ps at tt. With the leaf chosen first and the
flop placed among its sinks, every new flop ends 2.7 to 13.8 um from a pin of
its leaf, and the patch's timing repair now only sizes cells (with
buffering it added 71 buffers and 302 instances in all).

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (run 027)
     - Second pass (run 029)
   * - instances added or moved (at most 300)
     - 236
     - 247
   * - clock slew at tt (at most 150 ps)
     - 302.1 ps on 27 pins
     - 116.4 ps, none over
   * - setup at ss
     - +0.410 ns
     - +0.360 ns
   * - hold at ff
     - +0.071 ns
     - +0.134 ns

Setup at ss fell by 61 ps on a path of unchanged base logic (from
u_aligner.upd_err_q[2] to u_estimator.err_square_q[22]), most likely through
the sizing of the patch's nets. It was not traced further.

Sign-off
--------

With the ECO netlist as the synthesized netlist, the full sign-off of the
second pass passed every group (run 031), and its figures were recorded.
``make signoff`` from a clean checkout of commit 87d2320 (run 032) then
rebuilt the base, made the ECO on it and gave SIGNOFF PASS for both
revisions, with 31 groups passed for the ECO revision and every recorded
figure matched. The ECO's figures there equal run 029's: 247 instances
added, none moved, setup +0.360 ns at ss, hold +0.134 ns at ff and clock
slew 116.4 ps at tt. Run 033 repeated it at commit 19725c7, with the bound
THRESHOLD edge check in the bench, and gave the same verdicts and figures. Run
037 repeated it at commit 56c1128, with the bench's THRESHOLD rule checked
against the reference model's cases and the ECO's final netlist proved
equal to the patched RTL at the first try, and gave the same verdicts and
figures again.

Run 040 made the ECO again on the base layout with the uplink stages in
their bands (commit b46de29), with the same patches and scripts: 238
instances added, none moved, 25 removed, setup +0.710 ns at ss, hold +0.128
ns at ff, clock slew 106.2 ps, SIGNOFF PASS with 30 groups passed (the
record check was not judged, since that run wrote the record). Its
survivors are the same three as before: the divider's negative flag, tap
0's term_valid reset and tap 1's forward_match_1 reset.

Release 1.0 (runs 045 and 046) took 254 instances, none moved, 20 removed,
setup +1.095 ns at ss, hold +0.126 ns at ff and clock slew 108.2 ps. For
release 1.1 the ECO was made again, by the same patches and scripts, on
the layout with the narrower west strip (run 060, then runs 062 and 063
from clean checkouts): 22 changed endpoints and 25 new registers as
before, 155 cells added and 27 removed by the patch, and in all 267
instances added, none moved, 27 removed, setup +1.036 ns at ss, hold
+0.086 ns at ff and clock slew 123.0 ps at tt, SIGNOFF PASS with 30 groups
passed. Its proof against the patched RTL answered in the first round of
tries in each of these runs (333 s in run 060, 520 and 525 s in runs 062 and 063, which ran side by side).

What was not run
----------------

* Run 027's layout does not carry the estimator fix of commit eda11fc. Run
  029 does, and was made with ``make eco`` on a base rebuilt at commit
  14e0a90.
* The hand-off views (LEF, Liberty, SPEF) of the ECO revision were not built
  in runs 026 to 030. They are built since the repair stage extracts its
  database again, and the ECO revision's figures were recorded in run 031.
