Run 046: the release run
========================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean checkout of
commit 3298cc6 with an empty build folder, 08:20 to 09:51. Against run 045
the commit adds the ECO repair's hold on the port nets, the floorplan check
of both final layouts and run 045's recorded figures. Every step passed::

    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS marshwort_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       19 of 19 items passed   (base)
    PASS  record       20 of 20 items passed   (ECO)
    try 1 of 4, exit 0: ... Verdict: EQUIVALENT (exit 0) ...   (ECO netlist)
    try 1 of 4, exit 0: ... Verdict: EQUIVALENT (exit 0) ...   (base final netlist)
    LEF COMPARISON PASS: 1 macro, 314 pins, 8 obstruction shapes alike
    14 passed, 0 failed

The base layout came out byte for byte that of run 045 (final DEF MD5
819f329e76ba44ce8703f7567b63aca7), so its figures are run 045's. The ECO
added 254 instances and moved none (setup +1.095 ns, hold +0.126 ns, clock
slew 108.2 ps), as in run 045, but its three padding hold buffers now sit
ahead of the ports' own buffers, and the two revisions' LEFs match.

Not checked in this run: a second clean run after it, which closure still
needs (run 045 failed its views step), chip-level timing and LVS with the
views, and the inside of the SRAMs.
