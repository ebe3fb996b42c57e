Runs 020 to 022: a slew miss after a constraint change, and its repair
======================================================================

Run 020 repeats run 019 after commit 811f8f0, which times the resets as
inputs in the layout mode of the constraints. The netlist and the settings
are otherwise the same, but timing-driven placement now gives a different
layout, and global routing left 4,617 tracks over the adjusted capacity on
2,640 edges (run 019 had 425), most of them vertical in the channel between
taps 1 and 0 (3,240) and horizontal in the south band under tap 2 (1,187).
Detailed routing still ended with no violation and no antenna fault, and the
final report gave +0.29 ns of setup slack.

Sign-off passed seven of the eight groups and failed one pin::

    FAIL  electrical   17 of 19 items passed, 465 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer22260/A 0.8505 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 1 pins over; worst rebuffer22260/A 0.8505 ns (at most 0.75)

Cause
-----

``rebuffer22260`` feeds a register of the aligner's reference history, and
its input net has two pins 166 um apart in the south band under tap 2. The
aligner's history registers fill that band, so the router took the net up the
channel east of tap 2's live table, west through the middle channel and down
the west side, 1,958 um in all (0.32 pF). The flow's own final report did
not flag it, because the platform's extraction rules read less capacitance
than the kit's. With the kit's max rules (``flow/extract_spef.tcl``) the pin
reads 0.84 ns, as at sign-off.

Routing the net again gave the same detour, and so did a global route with
less reserve on met1 and met2, because the band is full. A repair by the
resizer alone did not help either, since it prices the net by the distance
of its pins.

Fix
---

``flow/eco_repair.tcl`` runs between routing and finishing (``make -f
tools/flow.mk eco``, part of ``finish``). It reads the kit-rule parasitics,
puts a repeater (``sky130_fd_sc_hd__buf_8``) at the corner of each violating
net's wires that lies farthest from its pins, runs the slew and load repair
with a 5% margin and timing repair with none, legalizes only new and resized
cells, and routes the nets of changed cells again. The repaired database
replaces the routed one. In run 022 it took 35 seconds::

    eco: repeater 0 on net net36181 at 489.51 629.525, 1957.71 um of wire
    eco: 6 cells added, resized or moved
    [INFO DRT-0199]   Number of violations = 0.

A fresh extraction of the repaired database finds no slew, capacitance or
fanout miss, and leaves setup (+0.166 ns at ss with the kit's max rules) and
hold (+0.118 ns at ff) as they were. Sign-off of run 022, with the same eight
groups as before, passed every one of them in 12 minutes 56 seconds::

    PASS  electrical   19 of 19 items passed, 394 s
    PASS  slack        48 of 48 items passed, 395 s
    PASS  clocks       22 of 22 items passed, 653 s
    PASS  routing      6 of 6 items passed, 771 s
    figures: die_area_um2=5.2568e+06 core_area_um2=5.1583e+06 cell_area_um2=8.1063e+05 wire_length_um=5.3195e+06 period_ns=13.333 setup_slack_ns=0.4096 hold_slack_ns=0.11252

Run 022 has 80,836 placed cells at 50.1% utilisation, a clock skew of
0.345 ns and a clock slew of 118 ps at typical.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Router violations
     - Sign-off groups
     - Setup, hold (ns)
   * - 019
     - 425
     - 0
     - 8 of 8 pass
     - +0.601, +0.069
   * - 020
     - 4,617
     - 0
     - 7 of 8 pass, 1 slew pin over
     - +0.410, +0.113
   * - 022
     - 4,617
     - 0
     - 8 of 8 pass
     - +0.410, +0.113

Run 021
-------

Run 021 tested a region for each tap engine in the south band under its own
column (100 um into the channels on either side), since in run 020 all three
engines sat in the channel between taps 1 and 0 and tap 2's live read data
crossed tap 1's column. The engines stayed under their tables and the south
band under tap 2 cleared, but the overflow moved to tap 2's middle channel
(3,581 of 2,927 tracks) and the region was not kept.

What stays weak
---------------

The overflow against the adjusted capacity changes by a factor of ten with a
constraint change, so each new netlist or constraint set needs its own routed
run and sign-off. The aligner's history registers spread over the south band
under tap 2, and that band is the next place where nets will be sent round
the SRAMs. The repeater's place is taken from the bounding box of the old
wires, which suits a detour round one SRAM but has not been tried on others.
