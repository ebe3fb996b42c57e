Run 019: routed layout and the layout sign-off groups
=====================================================

Run 019 is the flow of run 015 on the netlist of commit 4f4d4c7 (58,152
cells, 9,126 flops), taken in ``build/flow`` from synthesis to the final GDS
in 5 minutes 23 seconds on 8 threads. The settings are those committed in
``flow/config.mk``: 40% of the spare width to each channel between columns,
a 30% density limit over the middle and loop channels during global
placement, and no placement regions.

Global routing left 425 tracks over the adjusted capacity, all with free
tracks. Detailed routing converged in eight passes, and the antenna repair
after it left nothing::

    [INFO GRT-9010] 364 gcell edges exceed the adjusted capacity by 425 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 4848753 um.
    [INFO GRT-0012] Found 0 antenna violations.

The final GDS was written by ``flow/gds_layers.py``: 892,557 fill shapes moved
to the kit's fill layers and 584 pin shapes copied to datatype 20.

Sign-off
--------

``signoff run signoff/marshwort_dpd.toml --only slack,electrical,clocks,routing,antenna,placement,macros,grid --out build/flow-signoff``
ran for 12 minutes 50 seconds and passed every group that it ran::

    PASS  placement    4 of 4 items passed, 131 s
    PASS  grid         7 of 7 items passed, 136 s
    PASS  antenna      1 of 1 items passed, 228 s
    PASS  macros       7 of 7 items passed, 234 s
    PASS  electrical   19 of 19 items passed, 462 s
    PASS  slack        48 of 48 items passed, 463 s
    PASS  routing      6 of 6 items passed, 723 s
    PASS  clocks       22 of 22 items passed, 766 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, ss_100C_1v60
     - +0.601 ns
   * - hold slack, shift, ff_n40C_1v95 (worst)
     - +0.069 ns
   * - hold slack, func, ff_n40C_1v95
     - +0.123 ns
   * - clock skew
     - 0.300 ns
   * - clock slew at typical
     - 112 ps
   * - port skew
     - 0.164 ns
   * - placed cells
     - 78,731
   * - cell area
     - 793,371 um2
   * - utilisation (cells, taps and SRAMs over the core)
     - 49.7%
   * - router violations
     - 0
   * - signal wire length
     - 4,848,753 um

No item failed, so no repair on the routed database was needed. The update
loops are not between the din0 rows, as the plan has them, but in the
channels beside their columns (``doc/implementation.rst``), and their paths
are inside the 0.601 ns of setup slack.

Not run or not checked
----------------------

Only the eight groups above were run. drc, lvs, power, ir, equivalence,
crossings and the other groups were not, so the GDS has not been through the
kit's decks. The SRAM timing rests on the typical-only view, and sign-off
marks those paths as estimates. The hold margin in shift mode (0.069 ns) is
under the 0.15 ns that the flow's hold repair aims at, and its cause has not
been looked into. Global routing still reports the overflow above
against the adjusted capacity, which detailed routing did not need.
