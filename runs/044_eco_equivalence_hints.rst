Run 044: guidance for the ECO netlist's equivalence proof
=========================================================

The ECO step proves the ECO netlist (the routed base netlist with the patch)
equal to the patched RTL. It ran without hints, and its search is
randomized: run 035 answered in two of three tries, run 040's views step in
the third of three, and run 041 in none of four tries of 600 s. Each failed
try left the same 24 (once 12) compare points undecided, tap 2's projection
registers, with 22 bits of tap 0's psum_i listed as registers without a
partner (run 041's first try)::

    diagnosis: not decided (budget-exhausted): _5140_[0]:data (8914 gates over 49 inputs and registers), ...
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 24 compare points are not decided: _5140_[0]@1, ...

Those cones are multipliers that the patch does not touch. The base
revision's proofs, which take the base synthesis's inner stages as hints,
settle such cones through the stages' ladder in under a minute. The ECO
netlist keeps the base netlist's cells and names outside the patch, so the
same stages describe all of it but the patched cones.

Tries
-----

The job of run 040's ECO step (the same reference and netlist, 4 threads,
600 s) was run again with three kinds of hints, from run 040's build. The
machine was loaded throughout (three proofs and a DRC run at first, then
layout runs beside the later tries).

.. list-table::
   :header-rows: 1

   * - Hints
     - Tries and outcome
     - What the ladder left to the search
   * - base synthesis stages
     - 4 EQUIVALENT, in 331, 244, 273 and 291 s
     - 22 points
   * - ECO synthesis stages
     - 1 stopped at 600 s with no answer
     - 96 points
   * - both, as written
     - 1 EQUIVALENT in 257 s; the ECO ladder was refused (both name their
       middle netlists cells, adders and mapped), so only the base ladder ran
     - 22 points
   * - both, the ECO ladder's names changed
     - 1 EQUIVALENT in 260 s
     - not reported

With the base stages the report reads::

    hints: data only. With them: ladder: budget-exhausted: 22 compare points are not decided:
      u_tap0.u_shadow.u_macro.csb0, u_tap0.u_count.u_macro.csb0, u_tap1.u_shadow.u_macro.csb0, ...
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode settled, ...

The 22 points are the patched logic: the shadow and count SRAMs' chip
selects, which the new write enable drives, and the loops' forwarding flags
that follow it. The search decides them in every try, and every unchanged
point is settled by the ladder, so the outcome no longer rests on where the
random search starts.

Change
------

``tools/eco.mk`` passes the base synthesis's stages of the ECO's own build
(``build/eco/flow_base/synth/stages``, the same files as the base flow's)
as the ECO proof's hints. The second ladder brought no gain, so it was not
added. The proof keeps its four tries of 600 s. The views step no longer
reruns the ECO, so the ECO netlist is proved once in ``make signoff``.

Later tries
-----------

The guided proof was then run on two more ECO netlists: run 045's, and the
one made after the ECO's repair learned to hold the port nets (run 045's
record), which differs from it by a few hold buffers and is the netlist of
run 046.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Where
     - Outcome
   * - run 045
     - run 045's ECO step (first try)
     - EQUIVALENT in 189 s
   * - run 046
     - ``make -f tools/eco.mk eco`` on run 045's base, alone
     - try 1 no answer at 600 s (838 points), try 2 EQUIVALENT in about 210 s
   * - run 046
     - beside that build's views step and a second proof
     - no answer at 600 s (344 points)
   * - run 045
     - the same, at the same time
     - no answer at 600 s (513 points)
   * - run 046
     - one try of 2,400 s at low priority, beside run 046
     - no answer (81 points)
   * - run 046
     - run 046's ECO step (first try)
     - EQUIVALENT

In every try the ladder settled all but the same 22 patched points. What
happens next is random: in 9 of 13 tries the search decided them within
331 s, and in the other four it grew to hundreds of undecided points,
among them the loops' shadow write data, and did not come back, even in
2,400 s. So the hints remove the multipliers from the search, but they do
not make the ECO proof answer at its first try every time. Both clean
``make signoff`` runs since the change (045 and 046) answered at the first
try, and the step keeps its four tries. This stays an open item: a proof of
the patched cones that does not depend on the search, such as the split
that proves the unchanged logic against the base final netlist and the
patched cones alone against the patched RTL, was not built.

Tries in the session after run 046
----------------------------------

Run 046's ECO job (its reference, netlist and base stages, from its build)
was run again, alone on the machine at first and beside each other:

.. list-table::
   :header-rows: 1

   * - Job
     - Tries
     - Outcome
   * - as in the step (4 threads, 600 s), three side by side
     - 3
     - no answer (742, 810 and 798 points undecided)
   * - 1 thread, 1,500 s, two side by side
     - 2
     - EQUIVALENT in 557 s; no answer at 1,492 s
   * - 8 threads, 900 s
     - 1
     - no answer (275 points)

With the earlier tries, run 046's netlist answered in 3 of 11 tries (its
own run's first try among them), and the guided proof in 10 of 19 tries on
the three ECO netlists. More threads or a longer budget did not change the
outcome: a try that has not answered by about 560 s does not answer.

What the reports show
~~~~~~~~~~~~~~~~~~~~~

Every try that gave no answer, and none that answered, reports the same 22
registers of the reference without a partner::

    diagnosis: registers without partner (none found): golden _4966_[0], golden _4966_[1] ... and 18 more

``_4966_`` and ``_4967_`` are tap 0's ``psum_i`` and ``psum_q`` registers in
the reference; bits 10 to 0 have no partner. The output buffer rounds with
``(value + 2048) >> 12``, and 2048 has no bits below bit 11, so those bits
never carry into a bit that is kept: no output shows them. The synthesis
removed them (the netlist has ``psum_i[11]`` to ``[28]`` in tap 0 and all 29
bits in taps 1 and 2), while the reference, which is written unoptimised,
keeps them. In the tries that fail, the undecided points then spread from
the 22 patched points to the shadow SRAMs' write data (``din0``) and the
loops' history gains, the data that the patched write enable guards.
The checker's report of what stays open, on the job with both ladders, proved 37,182 of 37,302
goals and listed the same 22 registers and, as not decided, 60 bits of
shadow write data and the next state of the six history gain words.

Other jobs tried
~~~~~~~~~~~~~~~~

* A split into two proofs through the ECO synthesis netlist: the patched
  RTL against the ECO synthesis netlist, with the ECO synthesis's own
  stages, was EQUIVALENT in 24.5 s; the ECO final netlist against the ECO
  synthesis netlist (gate to gate, no hints) gave no answer at 600 s, with
  93 points of tap 2's projection registers (``project_i``, 7,077 gates
  over 49 inputs) undecided. The two synthesis runs map tap 2's projection
  multiplier differently, and only the RTL's ladders link the two, so
  neither half closes the other's gap.
* The split that proves the unchanged logic against the base final netlist
  and the patched cones alone against the patched RTL needs cut points or a
  proof of chosen points; the checker's job keys, as its ``--help`` lists
  them, have neither, and it was not built.
* ``search: moved`` was refused ("the registers are not those of the
  golden moved over like gates").
* ``mode: replace`` (one way, the candidate from its first frame), the mode
  that the synthesis tool's reference help shows, with 2 threads, beside
  the two runs: no answer after about 1,080 s, when it was stopped.

The step now runs three tries side by side in each of two rounds (run
048's record). That shortens the wait and raises the odds, but the ECO
proof still rests on where the search starts, and this item stays open.
