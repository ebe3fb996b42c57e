Run 038: make signoff at 99a3be9 on a replaced machine
======================================================

The machine was replaced, so nothing of earlier builds was left. ``make
signoff THREADS=8`` was run in a clean checkout of commit 99a3be9 with an
empty build folder and the locked limits beside it. All twelve steps passed
in about 95 minutes::

    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS marshwort_dpd_eco: 31 passed; not applicable: rebuilt, levels, faults
    try 1 of 4, exit 0: ... Verdict: EQUIVALENT (exit 0) ...   (base final netlist, final-equiv)
    density PASS: 6_final.gds, 0 items   (base)
    density PASS: 6_final.gds, 0 items   (ECO)
    FLOORPLAN CHECK PASS
    12 passed, 0 failed

Both record checks passed (19 of 19 and 20 of 20 items). Every figure that
the two reports print equals run 037's: setup +0.421 ns (base) and +0.360
ns (ECO) at ss, hold +0.134 ns at ff for both, 118.56 and 118.67 mW, IR
drop 0.427%, port register skew 0.152 and 0.149 ns, 58,348 synthesized
cells, 78,078 placed, 247 ECO instances added and none moved, lines 99.6%
and branches 98.3%, mutants 29 of 30 and 19 of 20 (base) and 29 of 30 and
18 of 20 (ECO). The density figures equal run 037's. The floorplan check
read 45.97% utilization at the floorplan and 9,126 scan flops on eight
chains.

One equivalence step needed its second try: the views step's proof of the
ECO netlist, which runs without hints, ran out of its 600 s budget with 24
compare points undecided and passed at the second try, as the README's open
items describe. Every other proof passed at its first try.

The base layout's final DEF has the MD5 sum
bba21eb1c1fd281c22d73d5891f2a05b and its GDS
a7ffc01516cc7f9e677dc37c6791f540, for comparison with later runs. The
README's picture, drawn again from this DEF by ``flow/save_image.tcl`` at a
width of 720, is byte for byte the committed one.

The landing test ``.ci/run`` at the same commit, in a second clean
checkout with an empty HOME, passed its five steps in 6 minutes 18 seconds
(run 039).

Not checked: the bound E2 check in the sign-off command's own bench runs
(it needs the RTL's hierarchy), windowed and minimum metal density, and the
inside of the SRAMs.
