Run 048: make signoff from a clean checkout, tries of the ECO proof side by side
================================================================================

``make signoff THREADS=8`` in a clean checkout of commit de4b7ad with an
empty build folder, 14:05 to 15:45, against the figures that run 045
recorded in ``runs/signoff.csv``. Against run 046 (Release 1.0 at 3298cc6)
the commit changes only how the equivalence steps run their tries: three
side by side in each of two rounds, the first answer deciding
(``tools/equiv_tries.sh``, in place of four tries one after the other).
Run 049, a second clean checkout of the same commit, started at 14:40 and
ran beside it. Every step passed::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS marshwort_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults
    round 1, try_1_1: exit 2: ... INCONCLUSIVE (exit 2): budget-exhausted 956 compare points are not decided ...
    round 1, try_1_2: exit 2: ... INCONCLUSIVE (exit 2): budget-exhausted 962 compare points are not decided ...
    round 1, try_1_3: exit 2: ... INCONCLUSIVE (exit 2): budget-exhausted 949 compare points are not decided ...
    round 2, try_2_1: exit 0: ... Verdict: EQUIVALENT (exit 0) ...
    round 2, try_2_2: exit 0: ... Verdict: EQUIVALENT (exit 0) ...
    answered by try_2_1 in round 2 of 2, exit 0                       (ECO netlist)
    answered by try_1_2 in round 1 of 2, exit 0                       (base final netlist, 29 s)
    LEF COMPARISON PASS: 1 macro, 314 pins, 8 obstruction shapes alike
    14 passed, 0 failed

The base and ECO final DEFs are those of run 046 byte for byte (MD5
819f329e76ba44ce8703f7567b63aca7 and 74221f71d4d90290d1324c8e382226df), so
every figure of run 046 stands, and the record checks of both revisions
found nothing that moved. The ECO summary reads as in run 046: 250 cells
added by the patch and the repair, 20 removed, slow-corner setup +0.810 ns
before sign-off's extraction, and sign-off's own +1.095 ns.

The ECO proof
-------------

The ECO netlist is run 046's. Its first round of three tries, which ran
while run 049's layout flow was working beside it, gave no answer in 600 s
(949 to 962 points undecided, the shadow SRAMs' write data among them);
two of the second round's three tries answered in about 270 s. So this run
passed its ECO step at the fourth to sixth try, not at the first. With one
try at a time, as before, it would have needed its fourth try. The
diagnosis and the other jobs tried are in run 044's record (tries in the
session after run 046); the item stays open.

The views step's doctored copies failed as they must (``LEF COMPARISON
FAIL`` on a pin moved to met2 and ``PORT SLACK COMPARISON FAIL`` on four
ports of an SDC with a budget changed), and the step passed.

Memory: with both runs side by side the machine's free memory fell to about
4.4 GB at 15:00 (run 048's ECO sign-off with its four timing sessions, and
run 049's sign-off routing check); no process was stopped. Run 049 had the
larger out-of-memory score.

Not checked in this run: chip-level timing and LVS with the views, and the
inside of the SRAMs.
