Run 035: CI at 509fd25 and the equivalence checker's search
===========================================================

``make test`` at commit 509fd25 (empty HOME, run beside a ``make signoff``
of the same commit) failed one of its five steps::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 24 compare points are not decided: _5061_[0]@1, ...
    diagnosis: registers without partner (none found): golden _4894_[0], ... and 18 more
    step placed-equiv FAILED
    4 passed, 1 failed

The 24 points are the D inputs of tap 2's projection registers
(``project_i`` and ``project_q``, cones of about 8,900 gates over 49 inputs
and registers), and the golden registers without partner are bits of tap
0's ``psum_i``. The placed netlist was byte for byte the one of run 033,
whose CI passed, and the reference was the same file. The make signoff
beside it failed at its ECO step the same way (24 points of the ECO's
projection registers undecided after 2,400 s), so its sign-off of the ECO
revision never ran and the run was stopped after the base revision's
SIGNOFF PASS.

The same job was then run again without any change:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Hints
     - Threads
     - Tries and outcome
   * - base placed
     - none
     - 4
     - 1 EQUIVALENT in about 2 minutes
   * - base placed
     - none
     - 1
     - 1 EQUIVALENT in 419 s, 1 INCONCLUSIVE at 2,400 s
   * - base placed
     - synthesis stages
     - 4
     - 4 EQUIVALENT in 28 to 32 s
   * - base final (6_final)
     - synthesis stages
     - 4
     - 2 EQUIVALENT in 47 and 50 s
   * - ECO final
     - none
     - 4
     - 2 EQUIVALENT in 101 and 112 s, 1 stopped still searching at 5 minutes
   * - ECO final
     - ECO synthesis stages, or both
     - 4
     - 4 stopped still searching at 4 to 5 minutes (machine loaded to about
       twice its cores)

The search is randomized: the same inputs either pass within minutes or
never do. Synthesis now writes its inner stages (the netlist is unchanged,
compared byte for byte for both revisions), the base revision's equivalence
steps give them to the checker as hints, and every equivalence step
repeats a try that gives no answer, up to four tries of 600 s. Only a
checked certificate passes. The include's own failure paths were run: a
difference (the base placed netlist against the late change's RTL) failed
after one try with exit 1, two tries of 5 s failed with exit 2, and missing
stages failed before the checker ran. The details are in ``tools/README.rst``.

Run 036 repeated ``make test`` at commit 56c1128, with these changes, from
an empty build folder and an empty HOME, beside a ``make signoff``: 5 of 5
steps passed in 368 s, and the placed netlist's proof passed at its first
try::

    try 1 of 4, exit 0: ... Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode settled, ...
