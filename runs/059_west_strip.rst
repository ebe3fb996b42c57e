Run 059: a narrower west strip at five placement seeds
======================================================

Runs 051 and 058 showed that the signed-off floorplan's overflow at global
route swings from 879 to 3,955 tracks with the placement seed, and that at
seed 2 setup fails by 0.447 ns where the placer spreads tap 2's update loop
into the north-west of the west strip. The congestion pictures of seeds 2, 4
and 5 show the same thing each time: the logic sits in the channels and
bands beside the SRAM columns, and most of the 550 um west strip (about 1 mm2) carries little wire,
while the channels overflow.
So this run gives part of the west strip to the channels. The west strip is
a constant of ``flow/floorplan_util.tcl`` (550 um); the columns and channels
follow from it, 40% of the width left over going to each channel between
columns and the rest, less the uplink channel's extra 90 um, to the east
strip. The pins and the uplink bands follow the channels as before.

Each width ran at placement seeds 1 to 5 to global route in a scratch
worktree of commit 1239710 with that one constant changed, ``make -f
tools/flow.mk grt THREADS=4``, five side by side, on 2026-12-25 from 02:53
to 03:16. The figures are those of runs 051 and 058.

.. list-table::
   :header-rows: 1

   * - West strip (um)
     - Overflow at seeds 1 to 5 (tracks)
     - Mean
     - Worst tightest area
     - Worst setup (ns)
     - Mean wire (m)
   * - 550 (signed off)
     - 879, 3,955, 1,161, 2,594, 2,627
     - 2,243
     - 121%
     - -0.447
     - 7.02
   * - 450
     - 1,598, 3,076, 3,077, 921, 424
     - 1,819
     - 120%
     - +1.058
     - 6.82
   * - 350
     - 610, 1,629, 2,709, 1,212, 314
     - 1,295
     - 117%
     - +1.065
     - 6.57
   * - 250
     - 1,322, 159, 1,487, 466, 722
     - 831
     - 111%
     - +1.137
     - 6.41
   * - 150
     - 735, 967, 1,571, 388, 281
     - 788
     - 109%
     - +1.134
     - 6.33

Hold at global route is +0.148 to +0.151 ns in every run. With a 250 um
strip the columns start at x = 260, 1,177 and 2,184 um, the tap 2 to tap 1
channel is 437 um wide, the uplink channel 527 um and the east strip
128 um. The remaining overflow at 250 um sits on met1 (941 tracks at seed
3) and met3 (453), at most 4 tracks over on any edge, inside the share kept
for pin access, and the tightest areas move with the seed between the north
band beside tap 1, the uplink channel at the loop channel's height and the
tap 2 to tap 1 channel.

Routing and sign-off's timing
-----------------------------

Three of these layouts were taken on through detailed routing, the repair
on the routed database and the finishing steps (``make -f tools/flow.mk
finish THREADS=6``), and two through sign-off's timing and electrical
checks (``signoff run signoff/marshwort_dpd.toml --only slack,electrical``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Router's violations
     - Flow's extracted setup / hold (ns)
     - Sign-off setup / hold (ns)
   * - signed off (550, seed 1, run 055)
     - 0
     - +1.056 / +0.122
     - +1.231 / +0.126
   * - 250, seed 1
     - 0
     - +1.082 / +0.112
     - +1.264 / +0.085, slack 48 of 48 and electrical 19 of 19 passed
   * - 250, seed 3 (its worst overflow)
     - 0
     - +1.028 / +0.117
     - not run
   * - 150, seed 1
     - 0
     - +1.132 / +0.098
     - +1.285 / +0.116, slack 48 of 48 and electrical 19 of 19 passed

Design review of the change
---------------------------

The changed plan (the west strip at about 250 um, with the figures above)
was reviewed against the requirements as the specification's design review
asks. The findings are rows G1 to G4 of ``doc/design_review.rst``: the
plan's 1.5 mm from the index unit to tap 0 was already short of the
geometry (1,684 um at least) and the change makes it 1,924 um; nothing
keeps tap 2's loop out of the narrower strip, which still has room for it;
overflow remains at every seed and the gain rests on five draws; and the
uplink pins move 120 um west with their channel, which changes the block's
LEF that the release gave to integration.

What was not done
-----------------

The change is not applied. Applying it needs a new sign-off of both
revisions with the ECO made again on the new layout, a new release for the
moved pins, and the plan's wire figure restated. Review case F1 stays open,
with the 250 um strip as its measured candidate. A full ``make signoff`` of
the candidate is recorded as run 060.
