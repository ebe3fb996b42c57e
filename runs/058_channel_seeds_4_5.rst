Run 058: the uplink channel at placement seeds 4 and 5, and a placer that sees the router's capacity
====================================================================================================

Run 051 took the floorplans before and after the wider tap 1 to tap 0
channel (review case F1) to global route at placement seeds 1 to 3. This
run adds seeds 4 and 5 for both, and tries the same floorplan with a
routability-driven global placement that is given the global router's
layer adjustments, at seeds 1 to 5. All runs were made on 2026-12-25
between 02:29 and 02:47, each with ``make -f tools/flow.mk grt THREADS=4``
in a build folder of its own under ``/var/cache``, up to five side by side
on the 15 cores, as in run 051:

* after: commit 342a8bc, whose layout scripts and settings are those of the
  signed-off floorplan (commit 7ddae61 and later);
* before: commit 50e21a9 with ``SETUP_SLACK_MARGIN=0.95``, as in run 051;
* E1: after, with ``GPL_ROUTABILITY_DRIVEN=1`` and a scratch hook as
  ``PRE_GLOBAL_PLACE_TCL`` that runs ``flow/channel_blockages.tcl`` and then
  ``flow/routing_layers.tcl``, so that the placer's route estimate counts
  the same room for pin access as global routing does (run 011 had found
  that without the adjustments the placer saw no congestion). The hook is
  not kept.

Figures as in run 051: the first global route's overflow (tracks over the
adjusted capacity, on so many gcell edges), the tightest area, and the
global route stage's worst setup (ss) and hold (ff) after its repair.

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
     - 4
     - 968 on 844
     - 107% at (855.6, 1807.8)
     - +1.258
     - +0.151
     - 6.90
   * - before
     - 5
     - 4,448 on 2,438
     - 117% at (2097.6, 952.2)
     - +0.791
     - +0.150
     - 6.96
   * - after
     - 4
     - 2,594 on 1,948
     - 110% at (2070.0, 1048.8)
     - +1.037
     - +0.148
     - 6.93
   * - after
     - 5
     - 2,627 on 2,083
     - 109% at (648.6, 1807.8)
     - +1.041
     - +0.150
     - 7.11

With run 051's seeds 1 to 3, the overflow over five seeds is 2,175, 1,515,
1,576, 968 and 4,448 tracks before the change (mean 2,136) and 879, 3,955,
1,161, 2,594 and 2,627 after it (mean 2,243). Setup at global route holds at
every seed before (+0.791 ns at worst) and fails at one seed of five after
(seed 2, -0.447 ns). The tightest area moves with the seed between the
tap 1 to tap 0 channel and the north band beside the tap 2 column, in both
floorplans. So over five draws the wider channel shows no gain in overflow,
and the signed-off layout (seed 1, 879 tracks) is the best draw of its
floorplan. Review case F1 stays open.

E1 gave the same figures as the floorplan without it at all five seeds
(879, 3,955, 1,161, 2,594 and 2,627 tracks; setup -0.447 ns at seed 2):
in each run the placer swelled the cells in the congested areas, found the
estimated routes fuller than before and took the swelling back, as its log
says, so its placement is the timing-driven one. Routability-driven
placement therefore does not serve this floorplan either.

Not done: no floorplan change and no other placement setting was tried,
and nothing was taken past global route. The estimated congestion pictures
of after at seeds 2, 4 and 5 were drawn and read (logic in the channels
and bands beside the SRAM columns; the west and east strips mostly empty,
but for tap 2's update logic in the north-west at seed 2) and are not
committed.
