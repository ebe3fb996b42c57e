Runs 055 and 056: two clean make signoff runs with the longer proof budget
==========================================================================

``make signoff THREADS=8`` in two clean checkouts of commit 44a2a89, each
with an empty build folder under ``/var/cache``, side by side on the
replacing machine (15 cores, 47 GB; at most 38.7 GB in use in samples every 30 s from
21:54 on), against the figures that run 045 recorded in ``runs/signoff.csv``:
run 055 from 21:27 to 00:11 and run 056 from 21:29 to 00:13, on 2026-12-24
and 25. Commit 44a2a89 changes only the
equivalence tries (1,500 s each, up to two rounds of three; runs 052 to
054). Every step of both runs passed::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS marshwort_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults
    LEF COMPARISON PASS: 1 macro, 314 pins, 8 obstruction shapes alike
    14 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 055
     - Run 056
   * - Base final DEF, MD5
     - 819f329e76ba44ce8703f7567b63aca7
     - the same
   * - ECO final DEF, MD5
     - 74221f71d4d90290d1324c8e382226df
     - the same
   * - Base setup at ss, hold at ff (ns)
     - +1.231, +0.126
     - the same
   * - ECO setup at ss, hold at ff (ns)
     - +1.095, +0.126
     - the same
   * - Power at tt, base and ECO (mW)
     - 119.2, 119.3
     - the same
   * - ECO proof
     - round 1: two of three tries answered, 432 and 435 s
     - round 1: the third try answered at 467 s, the other two stopped
   * - Base final netlist proof
     - round 1: all three answered, 60 to 62 s
     - round 1: answered at 44 and 45 s
   * - Worst update loop path at ss (``make loop-timing``)
     - +1.326 ns, tap 2 forward_match_1 to shadow din0[23]
     - the same (the report differs only in its paths)

Both final DEFs are those of runs 046, 048, 049, 052 and 053 byte for byte,
so run 046's figures stand, and both record checks found nothing that
moved. The views step's doctored copies (a pin moved to another layer, a
port budget changed) failed as they must, and the step passed.

These are two clean ``make signoff`` runs of one commit in a row that pass
every step with SIGNOFF PASS for both revisions, on this machine. Both ECO
proofs answered in their first round, but at 432 to 467 s: on this machine
one answer in three would have come after the earlier 450 s budget, and
the outcome of a single try is still the search's. Run 046's ECO proof and
base proof need about twice the time here that they took on the earlier
machine.

Not checked in these runs: chip-level timing and LVS with the views, and
the inside of the SRAMs.
