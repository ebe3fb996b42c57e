Run 061: the record of the 250 um west strip
============================================

Commit 9531570 makes the west strip 250 um wide in place of 550 um, which
moves the main figures of both revisions out of the record's 2% (the wire
by 7%, the ECO's instances by 13). The record therefore had to be taken
again before two clean ``make signoff`` runs could compare against it.

Run 060 had built both revisions of that floorplan from a scratch worktree
with an empty build folder, with the same one constant changed, and had
passed every check of both revisions but the record. Commit 9531570 changes
only that constant and a comment in ``flow/floorplan_util.tcl`` among the
build's inputs (the rest is documents, pictures and the window of
``flow/congestion_map.py``, which no stage reads). So this run took the
record from run 060's build, in a worktree of commit 9531570 whose
``build`` is run 060's folder, on 2026-12-25 from 06:10 to 07:05, both
sign-off runs side by side::

    signoff run signoff/marshwort_dpd.toml --record
    signoff run signoff/marshwort_dpd_eco.toml --record

Both passed every check, and each wrote its figures to ``runs/signoff.csv``
(17 for the base, 18 for the ECO)::

    SIGNOFF PASS marshwort_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS marshwort_dpd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, before
     - Base, recorded
     - ECO, before
     - ECO, recorded
   * - setup slack (ns)
     - +1.231
     - +1.264
     - +1.095
     - +1.036
   * - hold slack (ns)
     - +0.126
     - +0.085
     - +0.126
     - +0.086
   * - power (mW)
     - 119.17
     - 117.45
     - 119.27
     - 117.56
   * - cell area (um2)
     - 809,155
     - 799,537
     - 811,233
     - 801,739
   * - wire (m)
     - 5.089
     - 4.725
     - 5.125
     - 4.766
   * - cells of the netlist signed off
     - 58,348
     - 58,348
     - 79,499
     - 78,875
   * - ECO instances
     - -
     - -
     - 254
     - 267

"Before" is the record of run 045 that runs 046 to 056 compared against.
The record is only a reference for the runs that follow: runs 062 and 063,
two clean ``make signoff`` runs of the next commit, compare against it and
must rebuild the same layouts for it to hold.
