Marshwort-DPD implementation
============================

The block is laid out flat on sky130hd with OpenROAD-flow-scripts and the project's
own hooks in ``flow/``. The floorplan follows the data flow. Samples enter on the
west edge, three tap columns hold the nine SRAMs, the index unit and the
feedback side sit beside the westmost column and in the channel east of it,
and the output leaves on the east edge. The
uplink crosses the die from south to north in its own channel. Which tool
runs each step is listed in ``tools/README.rst``.

Core size
---------

The core is sized from the synthesized netlist at the start of the floorplan
(``flow/core_size.tcl``). The script takes the standard-cell area with every flop
counted as its scan twin, adds the macro area, and divides by the starting
utilization of 46%. Taps, fill and repair buffers are not counted. The core is
then cut to a 3:2 rectangle on whole sites (0.46 um) and rows (2.72 um). A
margin of 10.12 um by 10.88 um between core and die holds the ends of the
met5 straps, where the supply pins are.

.. list-table::
   :header-rows: 1

   * - Item
     - Netlist of release 1.2 (run 069)
   * - cells after synthesis
     - 58,216 (9,129 flops)
   * - standard cells with scan flops
     - 655,450 um2
   * - nine SRAMs (479.78 x 397.5 um each)
     - 1,716,413 um2
   * - core at 46%
     - 5,159,163 um2
   * - core width x height
     - 2,781.16 x 1,855.04 um
   * - die width x height
     - 2,801.40 x 1,876.80 um (5.258 mm2, against the 5.30 mm2 of the outline goal)
   * - utilization at floorplan (``flow/report_utilization.tcl``)
     - 45.97%

Sign-off's utilisation figure also counts taps and buffers, so it will read a
few points higher on the final layout than the 46% defined here.

Macro placement
---------------

Each tap has a column of three SRAMs. From south to north a column holds the
live table, the shadow table and the count table. The tap engine sits in the
band south of the live table, and the live table is mirrored (MX), so its
port 1 read data and clock face that band. The shadow table is mirrored too,
so its port 0 edge faces north, and the count table is upright, so its port 0
edge faces south. The two port 0 edges therefore face each other across the
loop channel, where the update loop sits between the two din0 rows. The
shadow table's port 1 faces the live table's port 0 across the middle
channel, and the count table's port 1 faces the north band.

The plan in ``flow/floorplan_util.tcl`` derives every position from the core
box alone, and ``flow/macro_place.tcl`` finds the SRAMs by their instance
names and places them. Horizontally, the west strip is 250 um wide, and 40%
of the width left over by the strip and the three columns goes to each of the
two channels between columns (``CHANNEL_WIDTH_SHARE``), and the rest to the
east strip. Vertically, 30% of the height left over by the three SRAMs goes
to the south band, 15% to the middle channel, 35% to the loop channel and
the rest to the north band (``STACK_SHARES``), with at least 60 um for each
channel. Positions are then snapped to the site grid and to row boundaries.
The east strip carries only the wires to the east pins (the output buffer
sits in the south band under tap 0), so it gives width to the
channels between columns, which carry the update engines and loops (see
Placement below). The tap 1 to tap 0 channel takes 90 um more of it
(``UPLINK_CHANNEL_EXTRA``), because beside the shadow tables that channel
carries the uplink as well as the update engines' wires between the south
and north halves of the die.

Up to run 060 the west strip was 550 um wide. The placer left most of it
empty, while the channels between the columns overflowed at global route
by a different amount at each placement seed (runs 051 and 058: 879 to
3,955 tracks over five seeds, and a setup miss in tap 2's update loop at
one of them). Run 059 gave the 300 um to the channels and the east strip:
over the same five seeds the overflow fell to a mean of 831 tracks (159 to
1,487, against a mean of 2,243), setup at global route held at every seed,
and the wire fell by about 8%. Since run 062 the tap 2 column therefore
starts at x = 259.90 um, the tap 2 to tap 1 channel is 437.0 um wide, the
uplink channel 526.7 um and the east strip 128.3 um
(``runs/059_west_strip.rst``, ``runs/062_release_1_1.rst``).

.. list-table:: SRAM lower-left corners in run 069 (um)
   :header-rows: 1

   * - Table
     - Orientation
     - tap 2
     - tap 1
     - tap 0
   * - count
     - R0
     - (259.90, 1335.52)
     - (1176.68, 1335.52)
     - (2183.16, 1335.52)
   * - shadow
     - MX
     - (259.90, 707.20)
     - (1176.68, 707.20)
     - (2183.16, 707.20)
   * - live
     - MX
     - (259.90, 209.44)
     - (1176.68, 209.44)
     - (2183.16, 209.44)

The sizes below are those of run 069. The contents are where the placer put
most of each unit's registers in run 062's placed layout, which was not
read again for run 069 (the synthesized
netlist is flat, so only registers keep their unit's name).

.. list-table:: Strips and channels
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - west strip
     - 249.8 wide
     - west pins, about an eighth of the aligner's registers, little else
   * - tap 2 to tap 1 channel
     - 437.0 wide
     - most of the aligner, reference queue, register file, tap 2's update engine, loop port and most of its tap engine, a third of the estimator
   * - tap 1 to tap 0 channel
     - 526.7 wide
     - uplink, output buffer, tap 0's tap engine, the update engines of taps 1 and 0, half of the estimator
   * - east strip
     - 128.3 wide
     - east pins
   * - south band
     - 198.6 high
     - index unit, input stage and part of tap 2's tap engine under tap 2, half of tap 1's tap engine under tap 1
   * - middle channel
     - 100.3 high
     - wires across the columns, reads of live port 0 and shadow port 1
   * - loop channel
     - 230.8 high
     - wires across the columns, the port-0 owners, din0 drivers
   * - north band
     - 132.9 high
     - parts of the update engines, count table reads, second uplink stage

Rows stop 10.12 um from a macro's sides and 5.44 um (two rows) above and
below it, and no row narrower than 14 um is kept, so every remaining row
gets its taps every 14 um (``flow/tapcell.tcl``).

Placement
---------

Every column has to let through the nets between the west side of the block
(index unit, feedback side, register file) and the taps east of it. The
netlist gives each tap about 200 nets from the west side
(error, reference, bin, slopes, shift and the host bus) and about 230 back,
of which 160 are its secant sums, so about 850 nets cross the tap 2 column
and about 500 the tap 1 column. ``flow/placement_regions.tcl`` prints these
counts at every run. Across a column they can use the south band, the middle
and loop channels and the north band, about 663 um together in run 019
(198.6 + 100.3 + 230.8 + 132.9 um). With the route adjustments below, a
6.9 um gcell carries about 8.4 met1 and 9.1 met3 tracks, which is 17.5 a
gcell and about 1,680 across a column. The through traffic takes about half
of that (51%) at tap 2, so the channels over a column cannot
also hold a large block of logic, whose own nets then cross the column too.

Placement therefore limits the cell density over each column's middle and
loop channels to 30% (``CHANNEL_MAX_DENSITY``, partial blockages in
``flow/channel_blockages.tcl``), and keeps soft blockages 20 um wide over
their mouths. The placer then puts the update engines and loops into the
channels between the columns, which is why those channels are wide. Both
kinds of blockage serve global placement only and are removed after it
(``flow/release_regions.tcl``), because the legalizer treats a partial
blockage as a hard one. Placement regions for the units were tried and gave
more wire and more overflow in every arrangement (``runs/003_placement_regions.rst``),
so ``PLACEMENT_REGIONS`` selects none of them.

It selects two small ones for the uplink, as the plan's floorplan places it:
the first register stage (``u_uplink.stage_south_*``) in a 30 um band along
the south core edge and the second (``u_uplink.stage_north_*``) in one along
the north edge, each across the pins' stretch of the tap 1 to tap 0 channel.
Without them (runs up to 038) the placer put the two registers of each bit
side by side, in clusters at the south edge west of the channel, in the
channel at 300 to 460 um, beside tap 0 at about 630 um and at the north
edge, with two pairs far west; the port budgets held, but the wires from
the pins to the registers crossed the die. With the bands (run 040) every
first stage lies within 40 um of the south edge and every second stage
within 45 um of the north edge, and the stage-to-stage wire crosses the die
inside the block. The regions are released with the blockages after global
placement, and the legalizer can move a register out of its 30 um band
(up to 15 um in run 040), so the floorplan check holds each stage within
60 um of its edge, on the placed layout and on the final layouts of both
revisions (``make check-floorplan`` and ``make check-final-floorplan``).

Every data port meets a buffer or an inverter first. The flow buffers the
ports before global placement, but timing-driven placement repairs the
netlist as it goes and can take such a buffer out, and the repair after
placement does not always put one back. ``flow/port_buffers.tcl`` runs after
that repair and adds a buffer at the pin of each data port that is still on
a logic pin (reg_addr[4] in run 069). The clock ports are left to the clock
tree, and test_mode is left on the reset muxes, because it is a constant in
every mode and repair would never size a buffer there.

Pins
----

Pins are placed by edge in ``flow/pins.tcl``, on met3 on the west and east
edges and on met2 on the south and north edges. The uplink pins stay in line
with the channel between the tap 1 and tap 0 columns, 20 um inside its
edges, so each bit runs straight from its south pin through its two register
stages to its north pin. With 10 um the legalizer once put the first stage of
an end bit just outside the channel (``runs/043_uplink_congestion.rst``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - west
     - met3
     - core_clk, core_rst_n, tx_in_*, tx_in_ready, obs_*, reg_*, test_mode, scan_en, scan_in, scan_out
   * - east
     - met3
     - tx_out_*, tx_out_ready
   * - south
     - met2
     - ul_in_* (66), between x = 1,676.5 and 2,163.2 um
   * - north
     - met2
     - ul_out_* (66), between x = 1,676.5 and 2,163.2 um

Power grid
----------

The grid (``flow/pdn.tcl``) has met1 rails along the rows, met4 vertical
straps and met5 horizontal straps. Every SRAM has its own met4 supply ring
(vccd1 and vssd1), and the met5 straps that cross a macro are joined to that
ring by via stacks. The met4 straps stop at the macros, while the met5 straps
run over them from the west edge of the die to the east edge.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
   * - met1
     - rails
     - 0.48
     - 2.72 (one row)
   * - met4
     - vertical
     - 1.6
     - 50.6
   * - met5
     - horizontal
     - 3.2
     - 54.4

The supply pins of the block are 5 um long pieces at the west and east ends
of every met5 strap (``flow/supply_pins.tcl``), which is where the chip feeds
the grid, so the static drop is taken from those points. As an estimate, the
block draws about 150 mW (nine SRAMs at 7.9 mW each by their Liberty power
plus 5 mW, and the logic), which is 83 mA from 1.8 V. With 34 straps per net,
each strap carries about 2.4 mA over 2,799 um at 0.0285 ohm per square and
3.2 um width, which is 24.9 ohm. A strap fed at both ends with an even load
drops I x R / 8, about 7.5 mV or 0.4% of the supply. The met4 and met1 parts
add less than a tenth of that, so the 3% limit leaves a wide margin.

Scan
----

After the floorplan every flop is replaced by its scan twin with the same
name and nets, and its scan enable is tied to scan_en
(``flow/scan_replace.tcl``). After the first global placement, which runs
without pins, the chains are stitched by location (``flow/scan_stitch.tcl``).
Each flop's clock is found by tracing its clock pin back to a port. The
core_clk flops are ordered along a serpentine of 50 um bands and cut into six
equal chains, and the obs_clk and reg_clk flops form one chain each. A chain
never ends on the first stage of a synchronizer. The scan_out ports, which
the RTL ties low, are moved to the last flop of each chain.

.. list-table:: Chains in run 019
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 4
     - core_clk
     - 1,435 each
   * - 5
     - core_clk
     - 1,431
   * - 6
     - obs_clk
     - 436
   * - 7
     - reg_clk
     - 84

The clock gates' test enables stay on scan_en as the RTL connects them. The
layout mode of the constraints leaves scan_en free, so the placer and the
repair steps give it a buffer tree that is timed like the scan ports.

Clock tree
----------

Each clock gets its own tree from its west pin, built after placement with
sink clustering, and routed on met3 and met4. The core_clk tree reaches every
core flop, the clock gates of the update engines, estimator and reference
history, and all eighteen SRAM clock pins. The obs_clk and reg_clk trees are
small and serve the observation FIFO's write side and the register port's
front end. After the tree is built the constraints are read again
with the tree marked as built (``flow/post_cts.tcl``), so the port budgets
count from the mean arrival of each clock at its registers, and only then is
timing repaired at the slow and fast corners, with a hold margin of 0.15 ns
and a setup margin of 0.95 ns. With no setup margin the repair stopped as
soon as no endpoint failed by its own estimate, which in run 043 ended at
+0.741 ns after global routing where sign-off read +0.643 ns. The margin was
chosen, not derived, to keep sign-off above run 040's +0.851 ns with that
gap, and gave +1.231 ns in run 043g.

Routing
-------

Signals route on met1 to met4 and clocks on met3 and met4, and met5 carries
only the grid. Global routing keeps 45% of met1, 35% of met2 and 10% of met3
and met4 free for pin access (``flow/routing_layers.tcl``). After global
routing, antennas are repaired with a ratio margin of 30%
(``flow/antenna.tcl``). The SRAM's LEF gives no antenna gate area, so the
flow reads a run-time copy that gives every input pin 0.06 um2, and the
repair then also protects the nets into the SRAMs. The diodes load the nets
they protect, so transitions and timing are repaired once more after them.

The adjustments are set just before global routing and not at the
floorplan, because the routability-driven placer reads them as well and
then inflates every cell. Placement aims at a density of 0.5 and is driven
by timing only.

Global routing still leaves tracks over the adjusted capacity, that is,
inside the share kept free for pin access: 425 in run 019, 4,617 in run 022, whose
constraints time the resets in the layout mode, 5,080 in run 024, the
signed-off layout, and 2,803 in run 040. In run 040 most of it sat beside
the shadow tables in the tap 1 to tap 0 channel, on met2, where about 930
wires crossed a row of about 720 tracks. The wider channel of run 043 took
the figure to 999, and to 879 with the setup margin of run 043g
(``runs/043_uplink_congestion.rst``). In run 043g no edge goes over by more
than 4 tracks on met1 and met2 and 1 on met3 and met4, so a met2 edge of 15
tracks with 35% reserved carries at most 14 wires. The placer's seed
alone moves the figure between about 400 and 1,900 tracks
(``runs/010_channel_density_limit.rst``), and over five seeds of release
1.0's floorplan between 879 and 3,955 (runs 051 and 058). With the narrower
west strip of release 1.1 the five seeds give 159 to 1,487 tracks (run
059). The flow's own seed gave 1,322 in run 062, on 1,228 gcell edges.
Of it, 768 tracks lay in tap 1's loop channel, where the shadow table's
port 0 faces the count table's, and most of the rest at the same height in
the tap 2 to tap 1 channel west of it, while the uplink channel beside the
shadow tables, where release 1.0 kept most of the 313 tracks east of the
tap 1 column, was clear. Release 1.2's netlist gives the placer another
draw at the same seed: 382 tracks on 333 gcell edges at the first global
route of run 069, and 320 after the repairs, at most 5 tracks over on an
edge on met1, 4 on met2 and 1 on met3 and met4. Its tightest area lies at
the top of tap 1's shadow table, just west of the column (1,145 to 1,173
um, 1,076 to 1,104 um). Its map was not drawn. Detailed routing
has ended with no violation and no antenna fault in every run since run 015.

.. figure:: uplink_congestion.png

   Gcells over capacity at global route from just west of the tap 1 column
   to the east edge, in release 1.0's layout (run 055, the same as run 046;
   left) and release 1.1's (run 062; right). SRAMs are grey, the uplink
   registers black, and the channel beside the shadow tables is outlined in
   blue. A gcell short of one track is yellow, of two orange, of three or
   more red. The picture is drawn by ``flow/congestion_map.py`` from each
   run's global route DEF and congestion report.

Repair after routing
--------------------

The routed database is extracted with the kit's rules (the max rules for the
slow corner and the min rules for the fast one) in a session of its own
(``flow/extract_spef.tcl``), because the platform's own rules read less
capacitance on long nets, and extraction drops the router's patches from the
database it runs in. ``flow/eco_repair.tcl`` then works on those parasitics.
A net whose load misses the slew limit has been routed round a crowded
channel, so it gets a repeater at the far corner of its old wires. The
resizer then repairs slews and loads with a 5% margin, because this
extraction takes its via resistances from the technology LEF, and repairs
setup and hold only where they fail. Only new and resized cells are
legalized, and the nets of every changed cell are routed again. The repaired
database takes the place of the routed one before finishing.

Finishing
---------

The rows are filled with fill cells and the metal layers with fill shapes.
The final GDS is written from the merged one by ``flow/gds_layers.py``. The
merge numbers the metal fill by the layer's place in the technology LEF, so
the script moves it to the kit's fill layers (cmm1 to cmm5, datatype 28) and
into the top cell. It also copies the top cell's pin shapes from datatype 16
to datatype 20, where the kit's decks and a parent layout look for metal.

Checks
------

``flow/check_floorplan.py`` holds a placed DEF, the floorplan's utilization
report and ``flow/config.mk`` to the targets above: utilization within a
point of 46%, SRAM orientation, manufacturing grid, row boundaries, 60 um
channels and no row under 14 um, pin edges with the uplink in its channel,
each uplink register stage within 60 um of its pins' core edge inside that
channel (on run 038's placed layout, made before the uplink bands, it failed
on 122 of the 132 registers),
eight chains each in one clock domain and not ending on a synchronizer's
first stage, and signal routing up to met4.

Metal density is judged by the sign-off command, whose drc check runs the
kit's density deck on the filled GDS of each revision (``[decks] density =
true`` in both configurations). The deck measures the clear (unfilled)
fraction of li1 and met1 to met5 over the whole layout and fails a layer
whose clear area lies under its minimum (0.4, and 0.24 on met5). It has no
windowed density and no minimum metal density, so neither is checked. On
run 040's base GDS it read clear areas of 0.840 (li1), 0.771, 0.780, 0.795,
0.757 and 0.601 (met1 to met5).

``make final-equiv`` proves the final routed netlist (``6_final.odb``,
with the clock tree, repair buffers, scan chains and fill) equal to the RTL
with the equivalence checker, scan held off, as ``make placed-equiv`` does
for the placed netlist in CI. On run 033's layout it was EQUIVALENT, with the
checker's certificate accepted (run 034). The sign-off command's rtl check
leaves 1,218 compare points (among them the shadow SRAMs' data inputs) to
random simulation. This proof compares the outputs and the nine SRAMs' pins
(the SRAMs themselves are boxes) and left nothing undecided, under its stated
assumptions: scan_en and test_mode held at 0, an unknown in the RTL taken as
any value, and no search for glitches on clocks and resets.

``make port-clocks`` reports the clock insertion delay and skew at the port
registers of both revisions' final layouts with
``flow/port_clock_report.tcl``, at ss (the kit's max extraction) and at ff
(its min extraction), each corner in a session of its own, in functional
mode. A port register is one that an input port reaches, or that reaches an
output port, through logic alone; the data ports are grouped by the
interface's names and directions. For each group the report gives the late
(5% derated) and early arrival of the clock's rising edge at the registers'
clock pins, counted from the clock port, the spread of the late arrivals,
and the offset of the group's mean from the mean over every register of its
clock, from which the port budgets are counted. The script fails when a data
port reaches no register, when a group's registers are on more or fewer than
one clock, when a clock pin has no arrival or an ideal clock, and when a
register is clocked on the falling edge. The same step then cuts tx_in_valid
from its register in a scratch copy of the base database
(``tests/clock_report/break_port.tcl``) and passes only if the report fails
on it and names that port. It does not judge the figures against a limit:
the port budgets and the skew at the port registers are sign-off's checks.

On run 062's base layout (release 1.1, the narrower west strip) it read, at
ss::

    group   dir    clock      regs  late min late mean late max  early min  spread   offset
    obs     input  obs_clk      25    0.833    0.836    0.838    0.754    0.005   -0.003
    reg     output reg_clk      33    1.133    1.144    1.150    1.025    0.018    0.012
    reg     input  reg_clk      42    1.086    1.122    1.134    0.983    0.048   -0.010
    tx_in   input  core_clk     25    3.030    3.052    3.100    2.741    0.070   -0.088
    tx_in   output core_clk      1    3.078    3.078    3.078    2.785    0.000   -0.062
    tx_out  output core_clk     29    2.928    3.041    3.060    2.649    0.132   -0.098
    tx_out  input  core_clk     42    2.926    3.012    3.060    2.648    0.134   -0.128
    ul_in   input  core_clk     66    3.008    3.037    3.060    2.722    0.051   -0.103
    ul_out  output core_clk     66    2.997    3.068    3.168    2.711    0.171   -0.072

and over every register, core_clk 2.839 to 3.306 ns (8,624 clock pins, the
SRAMs' included), obs_clk 0.832 to 0.846 ns and reg_clk 1.086 to 1.150 ns.
At ff the port registers of core_clk see 1.100 to 1.165 ns and the largest
group spread is 0.056 ns (tx_out). In the ECO revision core_clk's latest
register is at 3.340 ns and the largest group spread 0.171 ns (ul_out); the
other figures are within 5 ps of the base's. The faulty copy failed with
``FAIL input port tx_in_valid reaches no register``. On release 1.0's
layout (run 045) core_clk spanned 3.594 to 3.979 ns over every register and
the largest group spread was 0.167 ns (tx_in); in run 040, before the wider
channel, 3.101 to 3.531 ns and also 0.167 ns. On run 038's layout, before
the uplink bands, the uplink groups had spreads of 0.200 and 0.201 ns at
ss. Sign-off's port skew was 0.152 ns in run 038, 0.229 ns in run 040,
0.181 ns in run 045 and 0.162 ns in run 062, and its clock checks pass.
