Run 043: global-route overflow in the uplink channel
====================================================

Why
---

Run 040 put the uplink stages in their bands, and global routing then left
2,803 tracks over the adjusted capacity on 2,126 gcell edges, against 1,968
before. The tightest area, at 113%, was in the channel between the tap 1 and
tap 0 columns. Detailed routing closed, but an engineering change in that
channel would have found few free tracks.

Cause
-----

The run 040 layout was rebuilt first in a scratch build (same commit, 8
threads), and it came out identical (the global route database has the same
checksum). The router's congestion report puts 1,728 of the 2,803 tracks in
the tap 1 to tap 0 channel, 1,596 of them beside the shadow tables and most
of those in the top 150 um of that stretch (y from 950 to 1,105 um). They
are all on vertical edges, and the router's final congestion summary shows
met2 as the layer that overflows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met2            626903        243459           38.84%             0 /  6 / 1852
    met4            431606        101806           23.59%             0 /  1 /  141

The router reports the tightest area at (1973.4, 1035.0) to (2001.0,
1062.6) um, and 1.0% of the die above 100%. The overflow eats into the
pin-access reservation (35% of met2, 10% of met4), and at its worst into
the real tracks: a 6.9 um gcell edge has 15 met2 tracks, of which the router
counts 9 or 10 after the reservation, so an edge over by 6 carries 15 or 16
wires. It is a real local shortage. Beside the shadow tables the
SRAMs block met1 to met4 on both sides, so every wire between the south and
north halves of the channel has to pass through the 317 um between the
columns. A horizontal cut across the channel at y = 1,045 um counts, from the
route guides (one per net and layer), 607 met2 and 321 met4 wires and 12
clock nets. The report gives that row about 720 vertical tracks after the
adjustment, and there are about 1,000 before it. The cells there fill 43%
of the rows, so they need the reservation for their own pins.

The wires across that cut, sorted by the units that they join
(``flow/channel_crossings.py`` labels cells in the same way):

.. list-table::
   :header-rows: 1

   * - Nets across y = 1,045 um
     - Wires
   * - inside the update engine of tap 1
     - 437
   * - uplink stage to stage
     - 65
   * - inside the loop of tap 0, and from it to the shadow table
     - 82
   * - inside the update engine of tap 0, and to its loop and port
     - 77
   * - all others (loop and port of tap 1, shadow reads, tap engine 0, ports)
     - 267

The update engine of tap 1 is the main cause. The placer put 6,491 of its
9,312 cells in this channel, spread from y = 600 to 1,800 um around the
update engine of tap 0. It reads the shadow and count tables of tap 1
through port 1, whose address and select pins sit on the east sides of the
tables, facing this channel. The bus adds its 66 wires on top of that. A
layout with the bands switched off (run 043a below) has 21 of the bus wires
across that cut, 95 fewer wires of that update engine, 718 wires in all, and
only 96 tracks of overflow in the channel. Its overflow sits in the tap 2 to
tap 1 channel beside the shadow tables instead (1,161 tracks). Which of the
two channels overflows therefore depends on how the placer splits the
update engines between them, and the bands tipped it towards the uplink
channel.

Runs
----

Each trial changed one thing against run 040 and was taken to global route
with ``make grt THREADS=8``. Run 043 adds a second change to run 043e.
Timing is the flow's estimate after global route at ss (setup) and ff
(hold), from ``make -f tools/flow.mk timing-5_1_grt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against run 040
     - Overflow (tracks on edges)
     - In the uplink channel
     - Setup / hold (ns)
     - Global route wire (m)
   * - 040
     - none (rebuilt)
     - 2,803 on 2,126
     - 1,728
     - +0.752 / +0.140
     - 7.03
   * - 043a
     - no uplink bands
     - 1,968 on 1,562
     - 96
     - +0.030 / +0.118
     - 6.83
   * - 043b
     - 30% density limit in both channels beside the shadow tables
     - 4,849 on 2,733
     - 7
     - -0.447 / +0.146
     - 7.20
   * - 043c
     - 30% limit in the uplink channel beside the shadow tables
     - 1,830 on 1,370
     - 9
     - -0.558 / +0.106
     - 6.83
   * - 043d
     - 50% limit in the uplink channel beside the shadow tables
     - 2,773 on 1,766
     - 31
     - -0.192 / +0.140
     - 6.98
   * - 043e
     - uplink channel 90 um wider, from the east strip
     - 904 on 808
     - 347
     - +0.294 / +0.112
     - 6.68
   * - 043f
     - uplink channel 30 um wider, from the east strip
     - 3,407 on 2,224
     - 58
     - +0.243 / +0.131
     - 6.78
   * - 043
     - 043e with the uplink pins and bands 20 um inside the channel
     - 999 on 852
     - 332
     - +0.581 / +0.004
     - 6.63

A density limit clears the channel, but the cells that it moves out go
west. In run 043b the estimator then sat across the tap 2 column in its
north band (2,830 tracks there), and in runs 043c and 043d the update
engine of tap 2 did (1,234 and 1,974 tracks). The setup slack fell on the
aligner's partial products and the estimator's divider. Run 043c was taken
to GDS and kept its setup loss (+0.037 ns at ss after the flow's
extraction).

The east strip is the one vertical path whose tracks stay unused. It holds
the output buffer and the east pins, and beside the shadow tables its rows
were empty in run 040 (0.1% filled). The shortfall at the cut was about 210
tracks, which is about 90 um of channel at 2.3 vertical tracks per um (met2
and met4 after the adjustment). Run 043e gives the uplink channel those 90
um (``UPLINK_CHANNEL_EXTRA = 90`` in ``flow/config.mk``, used by
``flow/floorplan_util.tcl``), so the tap 0 column moves from x = 2,153.72 to
2,243.42 um and the east strip narrows from 158 to 68 um. The same cut now
counts 672 wires against about 930 tracks, and the widest crossing in the
channel, 920 wires at y = 850 um, is inside that figure too. Run 043f gives
only the width of the bus (30 um), and the update engine of tap 2 then moved
across the north band of its column (2,408 tracks there), so this change is
not used.

Run 043e failed the floorplan check (``make check-floorplan``) on one
register::

    FAIL uplink register u_uplink.stage_south_q1[11]$_DFF_P_ at (1835.9, 27.2) is not within 60 um of the south edge in the channel 1836.8 to 2243.4

The pins and bands kept 10 um from the channel's edges, and after
legalization that register, at the west end of the band, lay 0.9 um outside
the channel. Run 043 keeps the pins (``flow/pins.tcl``) and the bands
(``flow/placement_regions.tcl``) 20 um from the edges, and the check passes::

    ok   132 uplink registers by their pins
    FLOORPLAN CHECK PASS

Change
------

``UPLINK_CHANNEL_EXTRA = 90``, and the uplink pins and bands 20 um inside
the channel. Run 043g below adds the setup margin of the repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 040 (rebuilt)
     - Run 043
   * - overflow at global route (tracks on edges)
     - 2,803 on 2,126
     - 999 on 852
   * - of it in the uplink channel
     - 1,728
     - 332
   * - tightest area
     - 113%, (1973.4, 1035.0) in the uplink channel
     - 104%, (786.6, 1794.0) over the tap 2 column
   * - setup at ss after global route
     - +0.752 ns
     - +0.581 ns
   * - hold at ff after global route
     - +0.140 ns
     - +0.004 ns
   * - setup / hold after the flow's extraction (ss / ff)
     - +0.659 / +0.129 ns
     - +0.484 / +0.117 ns
   * - wire length, global route / detailed route
     - 7.03 / 5.28 m
     - 6.63 / 4.96 m
   * - detailed routing DRC items
     - 0
     - 0

``doc/uplink_congestion.png`` shows both layouts next to each other (drawn by
``flow/congestion_map.py`` from each run's global route DEF and congestion
report).

With the wider channel the overflow falls to a third, and the uplink channel
keeps 332 tracks of it, beside the top of the shadow tables and at the
loop channel. The cut at y = 1,045 um now counts 927 wires against about
930 tracks (tap 0's update engine crosses it this time), and the widest
crossing is 1,005 wires at y = 850 um, where the loops of taps 1 and 0
meet. The remaining 552 tracks over the tap 2 column's north band are
horizontal, from tap 2's update engine.

Setup is 0.17 ns lower than in run 040 after global route and after the
flow's extraction. The worst paths after global route are in the update
engines of taps 0 and 2 (``read_product_i``, ``delta_gain_q``,
``project_q``), and in the runs above the slack after global route moved by
up to 1.3 ns between layouts that differ only in placement, so one layout
cannot show whether the wider channel costs setup or the placer's draw
does. Hold at ff after global route is +0.004 ns, on the uplink outputs
(``ul_out_q1[13]``), whose north registers sit right beside their pins. The
repair after routing takes it to +0.117 ns after extraction.

The sign-off command's slack, electrical and clocks groups were run on the
final layout of run 043 (``signoff run signoff/marshwort_dpd.toml --only
slack,electrical,clocks``, 9.6 minutes)::

    PASS  electrical   19 of 19 items passed, 345 s
    PASS  slack        48 of 48 items passed, 345 s
    PASS  clocks       22 of 22 items passed, 576 s
    figures: period_ns=13.333 setup_slack_ns=0.64253 hold_slack_ns=0.1246

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 040
     - Run 043
   * - setup slack at ss
     - +0.851 ns
     - +0.643 ns
   * - hold slack at ff
     - +0.128 ns
     - +0.125 ns
   * - port register skew
     - 0.229 ns
     - 0.198 ns

The final DEF of run 043 has the MD5 sum c553b91367c85a7596aad4f21cc6e7b3.
Every first uplink stage lies within 30 um of the south core edge and every
second stage within 33 um of the north edge.

Setup margin
------------

The setup lost in run 043 sat in the update engines, away from the
channel. The repair after the clock tree and after global route keeps
``SETUP_SLACK_MARGIN`` by its own estimate, which was 0. After global route
its estimate ended at +0.741 ns, and sign-off then read +0.643 ns, so the
repair stopped with no endpoint failing by its estimate and left the rest
to the placer's draw. Run 043g asks it for 0.95 ns, enough to leave
sign-off at least run 040's +0.851 ns with that gap of about 0.1 ns. The
figure was chosen, not derived: the gap rests on this one run, and the
flow's timing report after global route, a different estimate, read 0.10
to 0.13 ns below sign-off in runs 040 and 043g. Nothing else changed against run 043. ``make finish THREADS=8``
took about five minutes, as before::

    slow  setup wns    1.104 tns      0.000  hold wns    0.438 tns      0.000   (after global route)
    fast  setup wns    4.825 tns      0.000  hold wns    0.151 tns      0.000
    figures: period_ns=13.333 setup_slack_ns=1.2313 hold_slack_ns=0.12592   (sign-off slack, electrical, clocks: PASS)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 040
     - Run 043
     - Run 043g
   * - overflow at global route (tracks)
     - 2,803
     - 999
     - 879
   * - in the window of the picture
     - 1,855
     - not counted
     - 296
   * - setup / hold after global route
     - +0.752 / +0.140 ns
     - +0.581 / +0.004 ns
     - +1.104 / +0.151 ns
   * - flow's final worst slack
     - 0.70 ns
     - 0.44 ns
     - 1.17 ns
   * - detailed routing DRC items
     - 0
     - 0
     - 0
   * - sign-off setup at ss / hold at ff
     - +0.851 / +0.128 ns
     - +0.643 / +0.125 ns
     - +1.231 / +0.126 ns

In run 043g the router's final summary gives at most 4 tracks over on met1
(horizontal) and met2 (vertical) and 1 on met3 and met4, so no edge goes
past its real tracks. The floorplan check passed on run 043g's placement. Its final DEF has the
MD5 sum 819f329e76ba44ce8703f7567b63aca7. The picture in
``doc/uplink_congestion.png`` shows run 040 and run 043g. Hold at sign-off
is 2 ps below run 040's, within the record check's band.

Not checked
-----------

The full sign-off was not run on these layouts, so the record check,
placement, routing, antenna, IR drop, DRC and LVS groups, the density deck
and the equivalence proof of the final netlist are left to the next
``make signoff`` run, as is the ECO revision on the new base layout. The placement seed
was not varied, so the overflow figures carry the spread that
``runs/010_channel_density_limit.rst`` reports (a factor of four). The wire
counts at the cuts come from the route guides and label cells by a rule,
not by the RTL hierarchy.
