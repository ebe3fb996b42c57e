Runs 062 and 063: release 1.1, two clean make signoff runs
==========================================================

Run 062 is the release run of release 1.1: ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in a clean checkout of commit d25d916 (the
250 um west strip of commit 9531570 and the record of run 061) with an
empty build folder under ``/var/cache``. Run 063 ran ``make signoff
THREADS=8`` in a second clean checkout of the same commit, with its own
empty build folder, beside it. Both ran on 2026-12-25 from 07:06 to 09:51
on the 15-core machine, against the figures that run 061 recorded in
``runs/signoff.csv``. Every step of both runs passed::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS marshwort_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults
    LEF COMPARISON PASS: 1 macro, 314 pins, 8 obstruction shapes alike
    14 passed, 0 failed

In run 062 both sign-off runs were made with ``--release`` (the report's
release flag is set), so the release bars held too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 062
     - Run 063
   * - Base final DEF, MD5
     - 131027f67cda678abca8cf5fef3d10b8
     - the same
   * - ECO final DEF, MD5
     - bac6a281c7ac78645b79e601766d6edc
     - the same
   * - Base setup at ss, hold at ff (ns)
     - +1.264, +0.085
     - the same
   * - ECO setup at ss, hold at ff (ns)
     - +1.036, +0.086
     - the same
   * - Power at tt, base and ECO (mW)
     - 117.5, 117.6
     - the same
   * - ECO instances added, moved, removed
     - 267, 0, 27
     - the same
   * - ECO proof (six tries side by side, three a run)
     - round 1: the first try answered at 520 s, the other two stopped
     - round 1: the first try answered at 525 s, the other two stopped
   * - Base final netlist proof
     - round 1: all three answered, 58 and 59 s
     - round 1: two answered at 61 and 62 s, the third stopped
   * - Worst update loop path at ss (``make loop-timing``)
     - +1.339 ns, tap 2 forward_match_1 to shadow din0[27]
     - the same summary
   * - Hand-off LEF, MD5 (base)
     - b72c5778922d6668ba1b8f28d2c31874
     - the same

Both final DEFs, the loop-timing summary, the port clock reports and the
base LEF are those of run 060 byte for byte, which is the build that run
061's record was taken from, and every record item matched. The views
step's doctored copies (a pin moved to another layer, a port budget
changed) failed as they must, and the step passed.

So release 1.1 has two clean ``make signoff`` runs of one commit that pass
every step with SIGNOFF PASS for both revisions. Both ECO proofs answered at
the first try of their first round; with six tries of 4 threads on 15
cores they took 520 and 525 s of the 1,500 s a try may take. A first-try
answer is still the search's draw (the README's equivalence item).

Against release 1.0 (run 046): setup +1.264 against +1.231 ns, hold
+0.085 against +0.126 ns (now the transmit input's registers, where
release 1.0's worst five were scan hops), ECO setup +1.036 against +1.095
ns, ECO instances 267 against 254, wire 4.72 against 5.09 m, power 117.5
against 119.2 mW, global route overflow 1,322 against 879 tracks, port
register skew 0.162 against 0.181 ns. ``doc/layout.png`` and
``doc/uplink_congestion.png`` are drawn from this layout (by hand from run
060's identical DEFs).

Not checked in these runs: chip-level timing and LVS with the views, and
the inside of the SRAMs.
