Runs 065 to 068: the ECO proof split at the patch
=================================================

The ECO's equivalence step was the equivalence checker's whole proof of the
ECO final netlist against the patched RTL. Its ladder of the base
synthesis's stages settles every unchanged point and leaves the 22 patched
points to a randomized search, which answered in some tries only (runs 041
to 064) and which no key of the job seeds. A sign-off run needs a proof that
answers at its first try on every clean build. Splitting the proof does
that: the unchanged logic against the base final netlist, and the patched
cone against the patched RTL. The checker's job keys have no cut points for
such a split, and the checker was seen to fail at this step, so the split
is made with open tools: Yosys elaborates the designs and ABC proves the
miters.

Run 065: the old step once more, and the split built on its netlists
--------------------------------------------------------------------

Run 065 is a clean ``make signoff THREADS=8`` of 4d48f4a (release 1.1 and
its records) in a new worktree with an empty build folder, from 15:12 to
17:39 on 2026-12-25. It passed 14 of 14 steps with SIGNOFF PASS for both
revisions (30 and 31 groups), and its final DEFs equal run 060's byte for
byte (base ``131027f6…``, ECO ``bac6a281…``). Its ECO proof, still the
checker's whole proof, answered in round 1 by the second of three tries
side by side, in about 6 to 7 minutes. A ``make eco THREADS=4`` of the same
commit in the main checkout's new build folder, run beside it for the
split's netlists, gave the same DEFs and answered in round 1 by its first
try.

The split (``eco/eco_equiv.py``) cuts each design at its registers, clock
gates and SRAMs, pairs the cuts by name and compares every compare point
combinationally:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Points
     - Equal
     - Different
     - New
   * - unchanged: ECO final netlist against base final netlist
     - 37,164
     - 37,142
     - 22
     - 100
   * - scope: patched RTL against base RTL
     - 37,252
     - 37,230
     - 22
     - 100
   * - patched: ECO final netlist against patched RTL
     - 122
     - 122
     - 0
     -

The 22 changed points are the ones that the checker's ladder left: the shadow
and count SRAMs' chip selects, ``forward_match_1`` and ``hist1_valid`` of
each tap's loop, and bits 25:16 of the register file's read data. The 100
new points are the clock, next state and two resets of each of the 25 new
registers. The random simulation of ``eco_patch.py`` had found the same 22
endpoints. In the patched comparison every undefined value of the RTL is a
free input, so no resolution of an x is assumed there. After ABC's SAT
sweep the unchanged comparison had 1,083 AND nodes and the patched one
2,431, and the ones left were settled by one SAT call each in seconds.

Three things had to be got right on the way, each seen as a false
difference first:

* Yosys's elaboration leaves the words that an array read past its end
  selects (the output FIFO's and the reference queue's ten-word stores)
  undriven, and each revision's undriven bits became inputs of their own:
  60 points of ``u_output`` and ``u_refq`` differed between the two RTL
  revisions. They are now inputs named after their nets, shared by both.
* ``opt_expr -mux_undef`` resolved the same undefined values differently
  in the two revisions. It is not used; the scope comparison takes them as
  0 in both, and the patched comparison leaves them free.
* A first version compared only bit 0 of each multi-bit port, and a miter
  with a multi-bit operand on a one-bit XOR crashed Yosys. Ports are now
  split into bits.

The faulty copy of the ECO netlist (``tests/eco_equiv/break_patch.py``: the
patch's NAND ``eco_threshold_g122`` made a NOR, and the AND ``_055663_``
outside the patch made an OR) failed as it must::

    eco_equiv: unchanged: 37164 points compared, 37114 equal, 50 different, 0 undecided, 100 new, 0 removed
    eco_equiv: patched: 150 points compared, 119 equal, 31 different, 0 undecided, 0 without a partner
    eco_equiv: FAIL unchanged: 28 points changed where the RTL did not change, ['d:g_tap2.u_tap2.u_update.u_loop.hist2_sum_i[0]', ...
    eco_equiv: FAIL patched: 31 points differ from the patched RTL, ['d:g_tap2.u_tap2.u_update.accept_small_error', ...

``make -f tools/eco.mk eco-equiv`` on that build (commit 608f849's step,
run by hand) ran the checker's base final netlist proof (round 1, first try),
the split (PASS) and the faulty copy (caught) in about 15 minutes.

Runs 066 to 068: clean builds with the split
--------------------------------------------

Each run below is a clean worktree of commit 608f849 with an empty build
folder, at a fixed thread count, beside the others on the 15 cores. Every
build rebuilt run 060's final DEFs byte for byte, and every split's report
(``build/eco/equiv/report.json``) is the same file byte for byte as the
hand run's.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Base proof
     - Split
     - Faulty copy
   * - 066
     - ``make signoff THREADS=8``, 18:09 to 20:53, 14 of 14 steps passed, SIGNOFF
       PASS for both revisions (30 and 31 groups, record checks included)
     - answered in round 1, 1 min
     - PASS (22 changed, 100 new, 122 equal), 6 min
     - caught, 6 min
   * - 067
     - ``make eco THREADS=4``, 18:09 to 18:39, every step passed
     - answered in round 1, 1 min
     - PASS (22 changed, 100 new, 122 equal), 6 min
     - caught, 8 min
   * - 068
     - ``make eco THREADS=4``, 18:31 to 19:00, every step passed
     - answered in round 1, 1 min
     - PASS (22 changed, 100 new, 122 equal), 6 min
     - caught, 6 min

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - ECO equivalence step
     - the checker's whole proof (to run 065)
     - split at the patch (from 608f849)
   * - random part
     - the search's candidate relations, not seeded
     - none
   * - tries that answered, release 1.1's netlist
     - 10 of 11 with this run's two (runs 060 to 065)
     - every run, see above
   * - time
     - 333 to 563 s a try, up to two rounds of 1,500 s
     - about 15 minutes with the base proof and the faulty copy
   * - a fault in the patch or outside it
     - not tried on this netlist
     - both caught

What this does not show
-----------------------

* The split takes the base final netlist's proof point by point. The
  equivalence checker proves that pair with registers free, not paired one
  to one, and its one-to-one mode fails on the output FIFO's undefined read past its end
  (run 050). A comparison of the base final netlist with the base RTL by
  the same method (an early version of the script, which compared only
  bit 0 of the block's multi-bit ports) was run beside these runs to show
  that premise directly. With 200 conflicts a node, ABC's sweep (10
  minutes) left every one of its 28,855 points either equal (27,302) or
  open (1,553), none shown different: the open ones are the arithmetic cones of
  the feedback aligner, the estimator and the taps' engines and update
  engines, and the 60 points that read past the output FIFO's and the
  reference queue's ends, where the RTL's value is undefined. The same
  sweep at 100,000 conflicts had not ended after 3 hours and 10 minutes when it
  was stopped. It is not part of the step.
* The scope comparison takes Yosys's undefined values as 0 in both RTL
  revisions. An undefined value inside the change would make it too
  lenient there.
* The equivalence checker's whole proof of the ECO netlist is no longer
  run by ``make eco`` (``eco-equiv-whole`` runs it by hand).
