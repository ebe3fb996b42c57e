Runs 001 and 002: global-route overflow through the SRAM columns
==================================================================

Runs 001 and 002 take the hand-over flow (no placement regions, density 0.5,
soft blockages over the channel mouths, route adjustments of 45%, 35%, 10%
and 10% on met1 to met4) from synthesis to global route. Run 001 used the
netlist of commit c000d74 and run 002 that of commit 8e1b8b0, which differ by
one small change in the update engine. Both meet timing at global route, and
both overflow, by an amount that moves a lot for a small change.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks on gcell edges)
     - Tightest gcell
     - Setup WNS, ss
     - Hold WNS, ff
   * - 001
     - 6,043 on 4,681
     - (1283.4, 1076.4), 122%
     - -0.116 ns (one endpoint)
     - +0.158 ns
   * - 002
     - 3,659 on 2,951
     - (1490.4, 1242.0), 108%
     - +0.164 ns
     - +0.152 ns

The router's own summary of run 001 shows the overflow on the horizontal
layers, with the real tracks still free::

    met1            551080        179872           32.64%             7 /  0 / 4585
    met3            601924        187599           31.17%             1 /  0 / 1184
    [INFO GRT-9010] 4681 gcell edges exceed the adjusted capacity by 6043 tracks; all have free tracks.

How it was examined
-------------------

``flow/channel_crossings.py`` reads the DEF and the route guides of a run.
The netlist is flat, so only flops and macros carry their module's name. The
script gives every other cell the unit of the nearest register or macro that
it feeds, and then cuts each horizontal channel at the middle of each SRAM
column. At each cut it counts the met1 and met3 guides that cross it (one per
net and layer) and sorts them by the units that the net joins. The OpenROAD
heat map of estimated congestion (RUDY) was drawn from the same DEF with
``flow/save_image.tcl``.

The capacity of a cut follows from the pitches and the adjustments. A row of
2.72 um holds eight met1 tracks, of which the rails take two, and the
adjustment keeps 45% of the rest, so met1 gives about 1.21 tracks per um of
channel height. met3 has a 0.68 um pitch and keeps 10%, so about 1.32 tracks
per um. A 6.9 um gcell therefore carries about 17.5 horizontal tracks, which
is what the router's congestion report gives (capacity 17 and 18 at the
loop channel). The four channels that cross a column (south band, middle
channel, loop channel, north band) are about 690 um high together, so about
1,750 horizontal tracks cross each column.

What was found
--------------

The overflow sits in the middle and loop channels of taps 2 and 1 (run 001)
or almost all in the loop channel of tap 1 (run 002, 2,896 of 3,866 tracks at
the first routes). The units do not stay where the floorplan puts them.
In run 002 the aligner has 56% of its cells in the channel between taps 2 and
1 and 20% under tap 2, the estimator 59% in the channel between taps 1 and 0,
tap 2's tap engine 82% under tap 1, and most of each update loop sits in the
vertical channel west of its column rather than between its din0 rows. The
south-west of the west strip and most of the east strip stay empty.

Most of the tracks at each cut are taken by nets inside one unit that the
placer has stretched across the column, not by traffic between units. At the
cuts of the tap 2 column in run 002:

.. list-table::
   :header-rows: 1

   * - Channel at the tap 2 column
     - met1 used / tracks
     - met3 used / tracks
     - Within one unit
     - Between units
     - Largest share
   * - south band
     - 204 / 254
     - 165 / 277
     - 349
     - 20
     - aligner, 296
   * - middle channel
     - 165 / 121
     - 118 / 132
     - 257
     - 26
     - aligner, 224
   * - loop channel
     - 375 / 280
     - 259 / 305
     - 372
     - 262
     - estimator, 171
   * - north band
     - 255 / 182
     - 184 / 198
     - 422
     - 17
     - tap 2 update engine, 402

The traffic between units was counted from the netlist, with every cell
grouped by the same rule into the west strip or one of the taps
(``flow/placement_regions.tcl`` prints it). Each tap receives about 190 to
220 nets from the west strip (the aligner's error, reference and bin, the
slopes, shift and host bus) and sends 220 to 240 back, of which 160 are its
secant sums (3 x 48 bits and a 16-bit term count). About 850 nets must
therefore cross the tap 2 column and about 500 the tap 1 column, half and a
third of the 1,750 tracks. This fits only while no unit straddles a column.

Secant sums over a shared bus
-----------------------------

The estimator reads the secant sums of one tap at a time, while the sums are
held, and selects them through a multiplexer in the west strip. If each tap
put its sums on a shared 48-bit read bus, chained through the taps and
selected by the estimator, the tap 2 column would carry 48 bits and a few
select lines in place of 320 wires, and the tap 1 column in place of 160.
That removes about 270 of the 850 nets across the tap 2 column (a third) and
about 110 of the 500 across the tap 1 column. This is an RTL change and is
reported, not made, by the layout flow.

What was not checked
--------------------

The guide counts are taken at the middle of each column only, and a unit's
label comes from a rule, not from the RTL hierarchy, so cells between two
units count with the unit they feed. Timing was taken from the flow's global
route estimate, not from extracted parasitics.
