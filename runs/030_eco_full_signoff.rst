Run 030: full sign-off of the ECO revision with the clock-leaf fix
==================================================================

The layout of run 029 (commit 98bdac4, ECO on the base rebuilt at 14e0a90)
was signed off in full with ``signoff run signoff/marshwort_dpd_eco.toml -j
6`` in a checkout without the locked limits beside it, so the lock check was
not applicable. It took 35 minutes and ended open::

    PASS  frozen       7 of 7 items passed, 340 s
    PASS  clocks       22 of 22 items passed, 591 s
    PASS  drc          3 of 3 items passed, 1554 s
    OPEN  equiv        5 of 6 items passed, 2096 s
            error registers: 102 of 9151 registers' next states are undecided: g_tap2.u_tap2.u_update.project_i[0], ...
    PASS  goals        4 of 4 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN marshwort_dpd_eco (not signed off): 28 passed; open: equiv, record; not applicable: lock, rebuilt, levels, faults

Setup slack is +0.360 ns at ss and hold +0.134 ns at ff, power 118.7 mW,
and 58,908 cells after synthesis of the patched sources. The clock slew miss
of run 027 is gone. The undecided registers are multiplier outputs that the
patch kept as the base has them, compared with a fresh synthesis; the ECO's
own equivalence step proves the netlist equal to the patched RTL. The
pending row's figure was updated from 88 to 102. No run with ``--record``
was made, so the record check stays open.

In parallel, ``make signoff`` from a clean checkout of commit 62fe889 (run
028) was still in its ECO steps, with the script before the clock-leaf fix,
when these notes were written. Its later steps were not read.
