Runs 010 to 018: density limit over the columns and wider column channels
==========================================================================

In run 002 most of the overflow sat in the loop channel of tap 1, where the
placer had put a third of tap 1's update engine and most of its port-0 owner.
Those cells use the same met1 and met3 tracks that the traffic across the
column needs. Run 010 keeps the free placement of run 002 and adds a partial
placement blockage of 30% over the middle and loop channel of every column
(``CHANNEL_MAX_DENSITY`` in ``flow/channel_blockages.tcl``). The legalizer
takes a partial blockage for a hard one (DPL-0033 on 6,090 taps under it),
so the blockages are removed after global placement, with the regions.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against run 002
     - Overflow (tracks on edges)
     - Where most of it is
   * - 010
     - 30% over middle and loop channels
     - 2,356 on 1,971
     - vertical, channels beside the shadow tables
   * - 011
     - routability-driven global placement
     - 3,659 on 2,951
     - as run 002
   * - 012
     - 010 with the west strip's units in a region
     - 4,047 on 2,368
     - tap 2 loop channel, west strip
   * - 013
     - 010 with 37% of the spare width to each column channel
     - 658 on 610
     - vertical, channel between taps 2 and 1
   * - 014
     - 010 with placement seed 2
     - 1,119 on 939
     - channel between taps 1 and 0, tap 2 north band
   * - 015
     - 010 with 40% to each column channel
     - 408 on 365
     - channel between taps 1 and 0, tap 0 north band
   * - 016
     - 015 with placement seed 2
     - 1,915 on 1,456
     - tap 1 north band (1,983 horizontal)
   * - 017
     - 015 with 30% over all four bands of each column
     - 4,652 on 3,763
     - tap 2 middle and loop channels
   * - 018
     - 017 with placement seed 2
     - 4,877 on 3,004
     - tap 2 middle and loop channels

Cause and fix
-------------

With the limit, the horizontal overflow in the loop channels went away (52
tracks left in tap 1's), and the update engines and loops moved into the
vertical channels beside the shadow tables, which then overflowed on met2
(2,035 tracks in run 010). Those channels had 237 um, while the east strip
had 316 um for the output buffer alone. Giving each column channel 40% of the
spare width (317 um, east strip 158 um) took the overflow to 408 tracks in
run 015. The router reports every remaining edge with free tracks, and no
gcell above what detailed routing can fill::

    [INFO GRT-9010] 365 gcell edges exceed the adjusted capacity by 408 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1048.8, 1090.2) (1076.4, 1117.8) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.

Run 015 was taken on through detailed routing, fill and the final report.
Detailed routing ended with no violation after eight passes, antenna repair
left none, and the extracted timing kept a setup slack of +0.79 ns. Global
route timing was +0.658 ns setup at ss and +0.143 ns hold at ff.

What stays weak
---------------

The placement seed moves the result by a factor of four (runs 015 and 016),
so one run does not show that a setting is better. In run 016 the placer
filled tap 1's north band instead, which the limit does not cover. Limiting
all four bands (runs 017 and 018) pushed the tap engines and update logic
into the vertical channels and the west strip, and the traffic to their SRAM
pins then crossed tap 2's middle and loop channels again. Run 011 gave the
same database as run 002, because the routability mode of the placer sees
no congestion without the route adjustments, which are set only before global
routing. The secant sums over a shared bus (record 001) remain the change
that would take a third of the traffic off the tap 2 column.
