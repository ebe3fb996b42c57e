Runs 003 to 009: placement regions for the units
=================================================

Run 001 showed units stretched across the SRAM columns (the aligner under
tap 2, the estimator and the update engines in the channels between the
columns), so these runs hold the units in placement regions built by
``flow/placement_regions.tcl``. Every cell is grouped by the rule of the
diagnosis (the unit of the nearest register or macro it feeds), and each
group gets an odb region. All runs use the netlist of commit 8e1b8b0 and
the floorplan of run 002, and are compared at the global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - Overflow (tracks)
     - Wire length (um)
   * - 002
     - none (reference)
     - 3,659
     - 6.57 M
   * - 003
     - one per unit, kept through legalization
     - global route failed, 36% of the die above capacity
     - 13.2 M
   * - 004
     - one per unit, global placement only
     - 48,476
     - 7.66 M
   * - 005
     - one per tap over its column and half of each channel beside it
     - 60,433
     - 7.90 M
   * - 006
     - as 005, logic read by the west strip grouped with its source
     - 41,562
     - 7.52 M
   * - 007
     - as 006, loop channel 47% of the spare height
     - 31,831
     - 7.42 M
   * - 008
     - west strip only
     - 28,313
     - 6.88 M
   * - 009
     - each tap in the channel west of its column
     - 19,126
     - 7.77 M

Run 003
-------

The regions were the floorplan's plan (loop and port-0 owner in the loop
channel, update engine west of its column, tap engine in the south band, the
west strip's units in the west strip). The placer and the legalizer of this
router treat every region as exclusive: a cell without a group is kept out of
all of them. Repair, port and clock buffers join no group, so legalization
pushed 2,940 of them out of the regions, up to 1.3 mm (``output788`` moved
1,321 um). From then on the regions are removed after global placement
(``flow/release_regions.tcl``), and each region leaves free rows along the
SRAM edges and the west edge of the core for the cells without a group.

Run 004
-------

With the regions used only by global placement, every unit sat where it was
put, but the overflow grew by a factor of 13. The loop, held in its 230 um
channel, spread over the whole column width, and its own nets then crossed
the middle of the column 448 times on met1 and met3 at tap 2, against 585
tracks. The traffic between the west strip and taps 1 and 0 had to pass the
same channel::

    [WARNING GRT-1285] 2646 nets must cross the edge of the area from (565.8, 800.4) to (1393.8, 1338.6) um, but at these settings the router counts 2207 tracks across it

Runs 005 to 007
---------------

Each tap then got one region over its column and half of each channel beside
it, and the placer could arrange the tap's units as it liked. Two cell groups
were refined on the way. Drivers of nets with more than 25 loads (select and
reset trees) now join the group of most of their loads, and logic that a tap
alone feeds and the west strip reads (the read multiplexers of the tables)
stays with its tap (run 006), which cut the nets from the taps to the west
strip from 3 x 96 to about 3 x 240 with the secant sums counted in. A taller
loop channel (run 007, 310 um in place of 231 um, taken from the south band)
helped by a quarter. All three still overflowed by 30,000 tracks and more,
at the mouth of tap 2's loop channel and along the din0 rows.

Runs 008 and 009
----------------

Holding only the west strip's units (run 008) pulled every tap's update
engine towards the west strip, and the loops then filled the loop channels.
Placing each tap in the channel west of its own column (run 009) kept the
columns free of logic, but cost 18% more wire and left 19,126 tracks of
overflow at the mouths of the loop channels.

Result
------

Every region set gave more wire and more overflow than the free placement.
The update engine is pulled between the west strip (its inputs and secant
sums) and its own loop and tables, and a region that fixes it at either end
lengthens the other side. What the free placement does badly is to fill the
middle and loop channels over the columns, which then carry their own logic's
nets and the traffic across the column at once. Run 010 limits the density
there instead. The region script stays in the flow with no region selected
(``PLACEMENT_REGIONS`` empty), because it also prints the nets between the
west strip and each tap.

Not checked
-----------

Timing was not taken for these runs, since none reached a routable state.
The region boxes of runs 003 to 008 are not kept in the repository. The
script's history holds the label rules, and this record gives the boxes.
