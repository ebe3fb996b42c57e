Run 033: make signoff at the final commit
=========================================

After run 032 the ECO bench gained a check bound to the RTL's hierarchy for
review case E2 (the exact edge at which THRESHOLD applies) and a case that
exercises it. The first sign-off of that bench (``--only
bench,coverage,mutants,gatesim``) could not build it on the netlists and
mutated copies, which lack the bound names::

    ERROR mutants      0 of 1 items passed, 17 s
            error run: the bench does not build: %Error: build/eco/src/tb/threshold_edge_check.sv:83:24: Can't find definition of scope/variable: 'u_regs'
    ERROR gatesim      0 of 2 items passed, 34 s

The bind is now compiled only with ``RTL_INTERNAL_CHECKS``, which the
project's own RTL bench runs define. The same four groups then passed
(bench 17 of 17, coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2).

``make signoff THREADS=8`` was then run in a clean checkout of commit
19725c7 with an empty build folder and the locked limits beside it. It took
77 minutes 10 seconds::

    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS marshwort_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults
    step eco-rtl passed
    step views passed
    10 passed, 0 failed

Both record checks passed (19 of 19 and 20 of 20 items), and every printed
figure equals run 032's: setup +0.421 ns and +0.360 ns at ss, hold
+0.134 ns at ff for both revisions, 118.6 and 118.7 mW, 247 ECO instances.
In the eco-rtl step the bound check counted 1,371 accept edges in the
threshold run (Verilator) and 1,375 in the four-state simulator, with 0
mismatches.

Not checked: the bound check in the sign-off command's own bench runs (it
needs the RTL's hierarchy), metal density, the inside of the SRAMs, and the
1,218 rtl compare points that rest on random simulation.
