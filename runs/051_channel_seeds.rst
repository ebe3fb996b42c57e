Run 051: the wider uplink channel at three placement seeds
==========================================================

Review case F1 said that run 043 judged the wider tap 1 to tap 0 channel on
one placement seed, while run 010 had shown the seed moving the overflow by
a factor of four. This run takes both floorplans through global route at
three seeds, 17:33 to 17:45 on 2026-12-24, each in its own build folder
under ``/var/cache`` at 4 threads, up to five side by side:

* after: commit 7ddae61 (the signed-off floorplan: the channel 90 um wider,
  uplink pins and bands 20 um inside it, repair margin 0.95 ns);
* before: commit 50e21a9, the parent of the channel change, with the same
  repair margin given on the command line (``SETUP_SLACK_MARGIN=0.95``), so
  that only the channel, pins and bands differ.

The seed is the global placer's (``GLOBAL_PLACEMENT_ARGS="-random_seed N"``);
seed 1 is the flow's default, and the "after" figures at seed 1 are those
of run 046's global route. Overflow is the first global route's count of
tracks over the adjusted capacity, as in ``runs.csv``; setup and hold are
the global route stage's worst slacks after its repair (ss and ff).

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Seed
     - Overflow (tracks on edges)
     - Tightest area
     - Setup (ns)
     - Hold (ns)
     - Global route wire (m)
   * - before
     - 1
     - 2,175 on 1,857
     - 110%
     - +1.071
     - +0.150
     - 7.21
   * - before
     - 2
     - 1,515 on 1,092
     - 112%
     - +1.225
     - +0.150
     - 6.74
   * - before
     - 3
     - 1,576 on 1,434
     - 109%
     - +1.160
     - +0.150
     - 6.99
   * - after
     - 1 (run 046)
     - 879 on 814
     - 109%
     - +1.128
     - +0.150
     - 6.85
   * - after
     - 2
     - 3,955 on 2,881
     - 121%
     - -0.447
     - +0.150
     - 7.04
   * - after
     - 3
     - 1,161 on 1,135
     - 109%
     - +1.154
     - +0.150
     - 7.17

What it shows
-------------

The change lowered the overflow at seeds 1 and 3 (2,175 to 879 and 1,576 to
1,161) and raised it at seed 2 (1,515 to 3,955). Over the three seeds the
mean went from 1,755 to 1,998 tracks. So the gain that run 043 measured is
within the spread of the seed, and F1's doubt stands: the wider channel is
not shown to be better, and one seed in three of the signed-off floorplan
misses setup at global route.

At seed 2 (picture ``051_seed2_congestion.png``, the global route's
estimated congestion drawn by OpenROAD from the stage's DEF through
``make -f tools/flow.mk FLOW_BUILD=... .../5_1_grt.png``, scaled to 800
pixels with ImageMagick) the placer spread tap 2's update logic into the
north-west corner beside the tap 2 column and the west strip, and along the
south edge; the hot spots are the tap 2 to tap 1 channel and tap 2's north
band, and the uplink channel is hot as well. The worst setup path runs in
tap 2's update loop (``read_base[3]`` to ``u_loop.wait_step_q[10]``, -0.45
ns), stretched by that spread.

What was not done
-----------------

No floorplan change was made. The signed-off layout is seed 1's, and a new
floorplan would need a new sign-off of both revisions and a new release
run. A floorplan that holds at every seed (for example a region or density
limit that keeps each tap's update engine beside its own column, which runs
003 to 018 found costly in other ways) was not tried. The result is listed
in the README and in review case F1.
