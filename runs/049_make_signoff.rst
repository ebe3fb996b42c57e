Run 049: the second clean make signoff of commit de4b7ad
========================================================

``make signoff THREADS=8`` in a second clean checkout of commit de4b7ad
with an empty build folder, 14:40 to 16:20, against the figures that run
045 recorded in ``runs/signoff.csv``. It ran beside run 048 (same commit)
until 15:45, and alone after. Every step passed::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS marshwort_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults
    answered by try_1_2 in round 1 of 2, exit 0     (ECO netlist, 207 s, the other two tries stopped)
    answered by try_1_1 in round 1 of 2, exit 0     (base final netlist, all three tries answered)
    LEF COMPARISON PASS: 1 macro, 314 pins, 8 obstruction shapes alike
    14 passed, 0 failed

The base and ECO final DEFs are again those of runs 046 and 048 byte for
byte (MD5 819f329e76ba44ce8703f7567b63aca7 and
74221f71d4d90290d1324c8e382226df), so run 046's figures stand, and both
record checks found nothing that moved. The views step's doctored copies
failed as they must, and the step passed.

With run 048 this makes two clean ``make signoff`` runs of one commit in a
row that pass every step with SIGNOFF PASS for both revisions. The ECO
proof answered in the first round here and only in the second in run 048,
so it still passes by the search's chance (run 044's record).

Not checked in this run: chip-level timing and LVS with the views, and the
inside of the SRAMs.
