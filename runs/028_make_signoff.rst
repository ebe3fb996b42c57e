Run 028: make signoff from a clean checkout
===========================================

``make signoff THREADS=8`` was run in a clean checkout of commit 62fe889
with an empty build folder. It rebuilds the base layout from synthesis to
GDS, signs it off, builds and signs off the ECO revision, and runs the
project's own checks.

Base revision
-------------

The base layout came out identical to that of run 025 (the same figures to
every printed digit, since no input of the layout changed after commit
6052ef1 and the flow runs at a fixed thread count). Sign-off passed every
group, and the record check, which compares the run with
``runs/signoff.csv``, passed too::

    PASS  slack        48 of 48 items passed, 238 s
    PASS  clocks       22 of 22 items passed, 373 s
    PASS  drc          3 of 3 items passed, 1423 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    step signoff-base passed

Setup slack is +0.421 ns at ss_100C_1v60, hold slack +0.134 ns at
ff_n40C_1v95, static IR drop 0.43%, power 118.6 mW at tt_025C_1v80 and the
worst port register skew 0.152 ns.

Project checks and the ECO
--------------------------

The run ended with 8 of its 10 steps passed (``8 passed, 2 failed``). The
loop proof, the patched sources' bench and loop proof (eco-rtl), the
four-state bench, the reset check on RTL and netlist, the scan shift through
every chain and the floorplan and scan check passed. Two steps failed:

* signoff-eco: the ECO, made with the layout script of commit 62fe889 (before
  the clock-leaf fix of run 029), stopped in its own equivalence step
  (``tools/eco.mk`` eco-equiv, exit 2), so the ECO revision was not signed
  off in this run. The views step made the ECO again, and there the same
  equivalence step ended EQUIVALENT, so the step gave no answer once and
  passed once on the same inputs. Run 030 signed off the layout of the fixed
  script separately.
* views: the base revision's views were written, and the ECO revision's
  were not, because the view step looks for the repair stage's parasitics
  (``5_4_eco_slow.spef``) under the ECO's results, where the ECO flow does
  not write them.

Both failures are open. ``make signoff`` has not been run again after the
clock-leaf fix.
