Run 037: make signoff at 56c1128
================================

``make signoff THREADS=8`` was run in a clean checkout of commit 56c1128
with an empty build folder and the locked limits beside it. It now has
twelve steps, with the final netlist's equivalence and the density deck
added, and the ECO bench checks THRESHOLD against the reference model's
cases. It took 90 minutes 9 seconds (the ECO layout is made twice, for its
sign-off and again for the views)::

    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS marshwort_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults
    try 1 of 4, exit 0: ... Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate ...   (ECO final netlist)
    try 1 of 4, exit 0: ... Verdict: EQUIVALENT (exit 0): ...   (base final netlist, final-equiv)
    density PASS: 6_final.gds, 0 items   (base)
    density PASS: 6_final.gds, 0 items   (ECO)
    12 passed, 0 failed

Both record checks passed (19 of 19 and 20 of 20 items). The printed
figures equal runs 032 and 033: setup +0.421 ns (base) and +0.360 ns (ECO)
at ss, hold +0.134 ns at ff for both, 118.56 and 118.67 mW, 58,348
synthesized cells, 247 ECO instances. Every equivalence proof passed at its
first try. The density figures equal run 034's (clear area 0.842, 0.771,
0.785, 0.807, 0.759 and 0.601 on li1 and met1 to met5 in the base; within
0.001 in the ECO revision). Both threshold runs printed, in Verilator and
in the four-state simulator::

    threshold cases from the reference model: 400 updates, 52 dropped, 0 differ

Not checked: the bound E2 check in the sign-off command's own bench runs
(it needs the RTL's hierarchy), windowed and minimum metal density, and the
inside of the SRAMs.
