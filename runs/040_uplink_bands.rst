Run 040: the uplink's register stages by their pins
===================================================

Why
---

The port register clock report (``make port-clocks``) was first run on run
038's layout. Its uplink groups had a spread of 0.200 ns at ss, and the
register list showed why: the placer had put the two registers of each
uplink bit side by side, in clusters at the south edge about 350 um west of
the pins, in the channel at 300 to 460 um, beside tap 0 at about 630 um and
at the north edge, with two pairs far west (x of about 330 and 1,070 um).
The plan's floorplan puts the first stage by the south pins and the second
by the north pins, and the integration notes said so. The port budgets were
met, so no sign-off check had seen it.

Change
------

``flow/placement_regions.tcl`` gives each stage a placement region for
global placement only, a 30 um band along its core edge across the pins'
stretch of the tap 1 to tap 0 channel (``PLACEMENT_REGIONS = uplink_south
uplink_north`` in ``flow/config.mk``); the regions are released with the
blockages after global placement. ``flow/check_floorplan.py`` now holds every
stage register within 60 um of its edge inside the channel. On run 038's
placed layout the new check failed on 122 of the 132 registers.

A layout of this change in a scratch build (same commit, 8 threads, about
four minutes from synthesis to GDS) put all 132 registers in their bands,
routed with no DRC item, and gave +0.851 ns of setup and +0.128 ns of hold
in sign-off's slack, clocks and electrical groups. Global-route congestion
rose from 1,968 to 2,803 gcell edges over capacity (the tightest area, 113%,
now in the uplink channel), and wire from 5.15 to 5.28 m. The ECO made on it
in the scratch build added 237 cells by the flow's count, and its equivalence proof passed at
the first try.

Run
---

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of
commit b46de29 with an empty build folder::

    SIGNOFF PASS marshwort_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS marshwort_dpd_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    try 1 of 4, exit 0: ... Verdict: EQUIVALENT (exit 0) ...   (base final netlist, final-equiv)
    density PASS: 6_final.gds, 0 items   (base and ECO)
    PORT CLOCK REPORT PASS   (base and ECO, ss and ff)
    port clock report fails on the faulty copy, as it must
    ok   132 uplink registers by their pins
    FLOORPLAN CHECK PASS
    13 passed, 0 failed

It took about 111 minutes (01:10 to 03:01), for part of it beside a second
build. The views step's proof of the ECO netlist, which runs without hints,
passed at its third try (the first two ran out of their 600 s with 24
compare points undecided); every other proof passed at its first try.

With ``--record`` the sign-off wrote its figures to ``runs/signoff.csv``
and did not judge the record check. The figures moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 038
     - Run 040
   * - setup slack at ss (base / ECO)
     - +0.421 / +0.360 ns
     - +0.851 / +0.710 ns
   * - hold slack at ff
     - +0.134 ns
     - +0.128 ns
   * - power at tt (base)
     - 118.6 mW
     - 119.6 mW
   * - port register skew (sign-off)
     - 0.152 ns
     - 0.229 ns
   * - placed cells with taps and fill
     - 78,078
     - 81,064
   * - cell area
     - 802,037 um2
     - 823,910 um2
   * - wire length (sign-off)
     - 5.15 m
     - 5.28 m
   * - ECO instances added / moved
     - 247 / 0
     - 238 / 0
   * - IR drop, VDD
     - 0.43%
     - 0.43%

Coverage (99.6% of lines, 98.3% of branches), mutants (29 of 30, 19 of 20
in the base; the same three survivors as before in both revisions), the
bench figures and the synthesized cell count are unchanged. The density
deck read clear areas of 0.840 (li1), 0.771, 0.780, 0.795, 0.757 and 0.601
(met1 to met5). The base layout's final DEF has the MD5 sum
fdd3a1004ecbb9320d2803e8244f6158 and its GDS
b5e7222e8e67da212bec0bff0a5e9a40. The README's picture was drawn from this
DEF.

Not checked in this run: the record check (run 041 runs ``make signoff``
against the record written here), the bound E2 check in the sign-off
command's own bench runs, windowed and minimum metal density, and the
inside of the SRAMs.
