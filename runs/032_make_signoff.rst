Run 032: make signoff from a clean checkout, both revisions signed off
======================================================================

``make signoff THREADS=8`` was run in a clean checkout of commit 87d2320,
with the locked limits beside it and an empty build folder. It took 72
minutes 46 seconds and ended with ``10 passed, 0 failed``. It rebuilt the
base layout from synthesis to GDS, made the late change as an ECO on that
routed database, signed off both, and ran the project's own checks.

::

    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    step signoff-base passed
    PASS  equiv        6 of 6 items passed, 177 s
    PASS  frozen       7 of 7 items passed, 372 s
    PASS  drc          3 of 3 items passed, 1679 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS marshwort_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults
    step signoff-eco passed
    step loop-proof passed
    step eco-rtl passed
    step bench-fourstate passed
    step xcheck passed
    step scan-shift passed
    step netlist-xcheck passed
    step check-floorplan passed
    step views passed
    10 passed, 0 failed

Both record checks compared the run with ``runs/signoff.csv``: the base
revision's figures with those of run 025, the ECO revision's with those of
run 031, and every figure agreed to the printed digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - setup at ss_100C_1v60, hold at ff_n40C_1v95
     - +0.421 ns, +0.134 ns
     - +0.360 ns, +0.134 ns
   * - clock slew at tt, skew, latency at ss
     - 116.4 ps, 0.253 ns, 3.25 ns
     - 116.4 ps, 0.253 ns, 3.26 ns
   * - port register skew
     - 0.152 ns
     - 0.149 ns
   * - power at tt, static IR drop
     - 118.6 mW, 0.43%
     - 118.7 mW, 0.43%
   * - coverage, lines and branches
     - 99.6%, 98.3%
     - 99.6%, 98.3%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - instances added or moved by the ECO (at most 300)
     -
     - 247

The ECO's own equivalence step (final netlist against the patched RTL)
ended EQUIVALENT in both the signoff-eco and the views step, which makes the
ECO again. The exit 2 of run 028 did not recur. The views step wrote both
revisions' views, the ECO's from the parasitics that its repair stage now
extracts.

Not checked in this run: metal density (not part of sign-off's DRC), the
inside of the SRAMs, and the 1,218 rtl compare points that rest on random
simulation. The surviving mutants are explained in the verification notes
and the ECO notes.
