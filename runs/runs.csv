run,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,area_um2,commit,change
001,global route,-0.116,-0.116,0.158,6043,,2553343,c000d74,hand-over flow
002,global route,0.164,0.000,0.152,3659,,2567136,8e1b8b0,hand-over flow on a newer netlist
003,global route failed,,,,,,2609341,scratch,regions per unit kept through legalization
004,global route failed,,,,48476,,2569218,scratch,regions per unit for global placement only
005,global route failed,,,,60433,,2607770,scratch,one region per tap over its column
006,global route failed,,,,41562,,2602375,scratch,005 with read logic grouped with its tap
007,global route failed,,,,31831,,2589047,scratch,006 with a 310 um loop channel
008,global route failed,,,,28313,,2546786,scratch,region for the west strip only
009,global route failed,,,,19126,,2595682,ed6010f,each tap in the channel west of its column (PLACEMENT_REGIONS=west tap2 tap1 tap0)
010,global route,,,,2356,,2571258,ed6010f,30% density limit over middle and loop channels (CHANNEL_WIDTH_SHARE=0.30)
011,global route,,,,3659,,2567136,8e1b8b0,routability-driven global placement
012,global route,,,,4047,,2547696,ed6010f,010 with the west strip region
013,global route,,,,658,,2570063,ed6010f,010 with CHANNEL_WIDTH_SHARE=0.37
014,global route,,,,1119,,2586347,ed6010f,010 with placement seed 2
015,finish,0.790,0.000,0.143,408,0,2570252,f0680aa,010 with CHANNEL_WIDTH_SHARE=0.40
016,global route,,,,1915,,2558373,f0680aa,015 with placement seed 2
017,global route,,,,4652,,2572717,scratch,015 with the limit over all four bands
018,global route,,,,4877,,2563360,scratch,017 with placement seed 2
019,sign-off groups,0.601,0.000,0.069,425,0,2565372,502946e,015 on the netlist of commit 4f4d4c7 with the final GDS layers
020,sign-off groups (electrical failed),0.410,0.000,0.113,4617,0,2569220,502946e,019 after constraint commit 811f8f0
021,global route,,,,2927,,2562718,scratch,020 with a region for each tap engine under its column
022,sign-off groups,0.410,0.000,0.113,4617,0,2582636,b847755,020 with the repair stage on the routed database
023,synthesis,,,,,,2314419,bff97ed,NUM_TAPS 3 (58253 cells); a copy with NUM_TAPS 2 gave 45003 cells and 1614086 um2
024,sign-off,0.410,0.000,0.113,5080,0,2582636,b63d2b5,full sign-off of the layout rebuilt from an empty build folder: SIGNOFF PASS
025,sign-off,0.421,0.000,0.134,1968,0,2574038,6052ef1,estimator side-term fix; full sign-off of the layout rebuilt from an empty build folder: SIGNOFF PASS
026,sign-off groups (clocks failed),0.410,0.000,0.071,39,0,2584580,6c5ce98,THRESHOLD as a routed ECO on the layout of run 024: layout and timing groups
027,sign-off (equiv clocks record failed),0.410,0.000,0.071,39,0,2584580,6c5ce98,full sign-off of run 026: SIGNOFF FAIL
028,sign-off (make signoff; eco and views failed),0.421,0.000,0.134,1968,0,2574038,62fe889,make signoff from a clean checkout: base revision SIGNOFF PASS with the record check; 8 of 10 steps passed (ECO equivalence step and ECO views failed)
029,sign-off groups (goals without bench figures),0.360,0.000,0.134,9,0,2576151,98bdac4,ECO made again on the base rebuilt at 14e0a90; new flops placed among their clock leaves' sinks before legalization: clocks pass
030,sign-off (equiv record open),0.360,0.000,0.134,,0,,98bdac4,"full sign-off of the ECO of run 029: SIGNOFF OPEN, 28 groups passed"
031,sign-off (record written),0.360,0.000,0.134,,0,,a91ccd6,ECO sign-off against the ECO netlist (equiv 0 undecided) with --record: 30 groups passed; the pending rows were removed
032,sign-off (make signoff),0.421,0.000,0.134,1968,0,2574038,87d2320,make signoff from a clean checkout: 10 of 10 steps passed; base and ECO revisions SIGNOFF PASS with their record checks; ECO setup +0.360 ns
033,sign-off (make signoff),0.421,0.000,0.134,1968,0,2574038,19725c7,make signoff at the final commit: 10 of 10 steps passed; base and ECO revisions SIGNOFF PASS with their record checks; ECO bench with the bound THRESHOLD edge check
034,checks on run 033's build,,,,,,,509fd25,final netlist EQUIVALENT to the RTL; kit density deck clean on both GDS; ECO bench checks THRESHOLD against the reference model's 400 cases
035,CI (make test),,,,,,,509fd25,placed-equiv INCONCLUSIVE after 2400 s on the netlist of run 033; same job passes in 2 min on a second try; synthesis stages as hints give 28 to 50 s
036,CI (make test),,,,,,,56c1128,"make test with an empty HOME: 5 of 5 steps passed in 368 s; placed-equiv guided by the synthesis stages, first try EQUIVALENT"
037,sign-off (make signoff),0.421,0.000,0.134,1968,0,2574038,56c1128,make signoff from a clean checkout: 12 of 12 steps passed; base and ECO SIGNOFF PASS with record checks; final netlists EQUIVALENT at the first try; density deck clean on both GDS
038,sign-off (make signoff),0.421,0.000,0.134,1968,0,2574038,99a3be9,make signoff from a clean checkout on a replaced machine: 12 of 12 steps passed; base and ECO SIGNOFF PASS with record checks; every figure equal to run 037; ECO views proof needed its second try
039,CI (make test),,,,,,,99a3be9,.ci/run with an empty HOME on the replaced machine: 5 of 5 steps passed in 378 s
040,sign-off (make signoff --record),0.851,0.000,0.128,2803,0,2595911,b46de29,uplink stages in bands by their pins: 13 of 13 steps passed; base and ECO SIGNOFF PASS with figures recorded (setup +0.851 / +0.710 ns; ECO 238 added 0 moved); floorplan check holds the uplink registers (fails on 122 of 132 in run 038's placement)
041,sign-off (make signoff),0.851,0.000,0.128,2803,0,2595911,913df63,make signoff against run 040's record: base DEF identical to run 040 and base SIGNOFF PASS with record 19 of 19; signoff-eco FAILED: ECO equivalence search gave no answer in 4 tries on the netlist run 040 proved; ECO sign-off run by hand on the same build: SIGNOFF PASS with record 20 of 20
042,CI (make test),,,,,,,e3ab678,".ci/run with an empty HOME after the uplink bands: 5 of 5 steps passed in 279 s, beside run 041"
043a,global route,0.030,0.000,0.118,1968,,2572396,scratch,run 040 without the uplink bands (diagnosis): the overflow moves to the tap 2 to tap 1 channel beside the shadow tables
043b,global route,-0.447,-4.645,0.146,4849,,2584527,scratch,30% density limit in both column channels beside the shadow tables: tap 2 update engine across its column's north band
043c,finish,0.037,0.000,0.118,1830,0,2576457,scratch,30% density limit in the uplink channel beside the shadow tables: channel clear but setup lost on the aligner
043d,global route,-0.192,-0.246,0.140,2773,,2591901,scratch,50% density limit in the uplink channel beside the shadow tables
043e,finish,0.321,0.000,0.126,904,0,2570755,scratch,uplink channel 90 um wider from the east strip (UPLINK_CHANNEL_EXTRA=90); floorplan check failed on one south register 0.9 um outside the channel
043f,global route,0.243,0.000,0.131,3407,,2586761,scratch,uplink channel 30 um wider from the east strip
043,sign-off groups,0.643,0.000,0.125,999,0,2566841,scratch,uplink channel 90 um wider from the east strip with the uplink pins and bands 20 um inside it: overflow 999 (2803 in run 040) with 332 in the uplink channel; slack electrical and clocks PASS; floorplan check PASS
043g,sign-off groups,1.231,0.000,0.126,879,0,,scratch,"run 043 with SETUP_SLACK_MARGIN 0.95 for the repair after the tree and after global route: overflow 879; sign-off slack, electrical and clocks PASS; floorplan check PASS"
044,equivalence (ECO netlist),,,,,,,bf4cccf,"ECO proof with the base synthesis stages as hints: 4 of 4 first tries EQUIVALENT in 244 to 331 s on a loaded machine (22 patched points left to the search); ECO stages alone: no answer in 600 s (96 points)"
045,sign-off (make signoff --record),1.231,0.000,0.126,879,0,2581156,245ff6c,"closure changes (wider uplink channel, repair margin, guided ECO proof, density in sign-off, outline goal, loop timing, views): 12 of 13 steps passed; base and ECO SIGNOFF PASS with figures recorded (setup +1.231 / +1.095 ns; ECO 254 added 0 moved); both proofs at the first try; views FAILED on the LEF comparison (ECO padded hold on three uplink outputs)"
047,CI (make test),,,,,,,245ff6c,".ci/run with an empty HOME beside run 045: 5 of 5 steps passed in 363 s"
046,sign-off (make signoff --release),1.231,0.000,0.126,879,0,2581156,3298cc6,"release run: 14 of 14 steps passed; base and ECO SIGNOFF PASS under the release bars with record checks against run 045; base DEF identical to run 045; ECO 254 added 0 moved, setup +1.095 ns; both proofs at the first try; views with matching LEFs"
048,sign-off (make signoff),1.231,0.000,0.126,879,0,2581156,de4b7ad,"clean checkout, against run 045's record: 14 of 14 steps passed; base and ECO SIGNOFF PASS, records 19 of 19 and 20 of 20; both final DEFs identical to run 046; ECO proof answered in round 2 (the three tries of round 1 gave no answer, two of three in round 2 answered in about 270 s); base final proof in round 1 (29 s)"
049,sign-off (make signoff),1.231,0.000,0.126,879,0,2581156,de4b7ad,"second clean checkout, against run 045's record, beside run 048 until 15:45: 14 of 14 steps passed; base and ECO SIGNOFF PASS, records 19 of 19 and 20 of 20; both final DEFs identical to runs 046 and 048; ECO proof answered in round 1 (207 s); base final proof in round 1"
050,equivalence (ECO netlist),,,,,,,7ddae61,"run 046's ECO job by hand: 6 of 9 plain tries answered (167 to 228 s); reference without tap 0's unread sum bits 4 of 6; spare-unread key and paired registers refused or undecided; like-built proof synthesis 0 of 3; kept certificate 215 MB; tries part at the search's random candidate relations"
051a,global route,1.071,,0.150,2175,,,50e21a9,"floorplan before the wider uplink channel, repair margin 0.95 ns, placement seed 1"
051b,global route,1.225,,0.150,1515,,,50e21a9,"floorplan before the wider uplink channel, repair margin 0.95 ns, placement seed 2"
051c,global route,1.160,,0.150,1576,,,50e21a9,"floorplan before the wider uplink channel, repair margin 0.95 ns, placement seed 3"
051d,global route,-0.447,,0.150,3955,,,7ddae61,"signed-off floorplan, placement seed 2: tap 2's update logic spread into the north-west corner; worst path in tap 2's update loop"
051e,global route,1.154,,0.150,1161,,,7ddae61,"signed-off floorplan, placement seed 3"
052,sign-off (make signoff),1.231,0.000,0.126,879,0,2581156,e7dd0ad,"clean checkout on a new machine, against run 045's record, beside run 053: base SIGNOFF PASS, record 19 of 19, loop timing passed; both final DEFs identical to run 046; ECO proof no answer in 3 rounds of 3 tries of 450 s (1,162 to 3,504 points undecided), ECO step FAILED; stopped by hand in final-equiv"
053,sign-off (make signoff),1.231,0.000,0.126,879,0,2581156,e7dd0ad,"second clean checkout, beside run 052: base SIGNOFF PASS, record 19 of 19, loop timing passed; both final DEFs identical to run 046; ECO proof no answer in 9 tries of 450 s (1,052 to 4,739 points undecided), ECO step FAILED; stopped by hand at loop-proof"
054,equivalence (ECO netlist),,,,,,,e7dd0ad,"run 052's ECO job with a 1,500 s budget, two tries side by side: both EQUIVALENT, in 594 and 577 s wall (1,475 and 1,378 s CPU); ladder 107.5 and 110.0 s against 50.3 s on the earlier machine"
055,sign-off (make signoff),1.231,0.000,0.126,879,0,2581156,44a2a89,"clean checkout on the replacing machine, against run 045's record, beside run 056: 14 of 14 steps passed; base and ECO SIGNOFF PASS, records 19 of 19 and 20 of 20; both final DEFs identical to run 046; ECO proof answered in round 1 (432 s, two of three tries); base final proof in round 1 (60 to 62 s)"
056,sign-off (make signoff),1.231,0.000,0.126,879,0,2581156,44a2a89,"second clean checkout, beside run 055: 14 of 14 steps passed; base and ECO SIGNOFF PASS, records 19 of 19 and 20 of 20; both final DEFs identical to run 046; ECO proof answered in round 1 (467 s, one of three tries); base final proof in round 1 (44 s)"
057,equivalence (ECO netlist),,,,,,,44a2a89,"run 055's ECO job by hand: guidance (new registers in the base register record, an ECO synthesis built like the base with 152 of 154 operators as recorded, both sets of stages, a certificate's guessed file) left 22 to 97 points to the search or none answered at 600 s; kept certificate checked in 13 s but 168 to 200 MB; 18 of 18 plain tries at 1,500 s EQUIVALENT in 348 to 620 s"
058,global route,1.037,,0.148,2594,,,342a8bc,"signed-off floorplan at placement seed 4 (seed 5: 2,627 tracks, setup +1.041, hold +0.150); before the wider uplink channel (50e21a9, margin 0.95) seeds 4 and 5: 968 and 4,448 tracks, setup +1.258 and +0.791; five-seed means 2,136 before and 2,243 after; routability-driven placement with the router's adjustments gave the same figures at seeds 1 to 5"
059,global route,1.137,,0.150,1322,,,1239710,"scratch worktree with the west strip at 250 um in place of 550, seeds 1 to 5: overflow 1,322, 159, 1,487, 466 and 722 tracks (mean 831, against 2,243), setup +1.137 ns at worst; 450, 350 and 150 um measured too; seeds 1 and 3 routed with no violation; sign-off slack and electrical passed at seed 1 (setup +1.264, hold +0.085)"
060,sign-off (make signoff),1.264,0.000,0.085,1322,0,,1239710,"make signoff of the 250 um west strip from a scratch worktree (not committed): base 29 checks passed, record failed on wire (4.72 m against 5.09); ECO remade, proved in round 1 (333 s), 30 passed, record failed on wire and ECO instances (267 against 254), setup +1.036; 12 of 14 steps passed, views included"
061,sign-off (record),1.264,0.000,0.085,1322,0,799537,9531570,"signoff run --record of both revisions on run 060's build in a worktree of 9531570 (the 250 um west strip): SIGNOFF PASS for both, 17 and 18 figures recorded; ECO setup +1.036, hold +0.086, 267 instances"
062,sign-off (make signoff --release),1.264,0.000,0.085,1322,0,799537,d25d916,"release 1.1: clean checkout, 14 of 14 steps, SIGNOFF PASS for both revisions under the release bars with the record of run 061 (19 of 19, 20 of 20); base and ECO DEFs equal to run 060; ECO proof round 1 at 520 s; ECO setup +1.036, hold +0.086, 267 instances"
063,sign-off (make signoff),1.264,0.000,0.085,1322,0,799537,d25d916,"second clean checkout beside run 062: 14 of 14 steps, SIGNOFF PASS for both revisions, record 19 of 19 and 20 of 20; same DEFs; ECO proof round 1 at 525 s"
064,ECO proof tries,,,,,,,1030054,"six plain tries of run 062's ECO proof job side by side, 1,500 s each: five EQUIVALENT in 524 to 563 s, one no answer (580 points undecided, budget spent at 1,492 s); release 1.1's ECO netlist answered in 8 of 9 tries with runs 060, 062 and 063"
065,sign-off (make signoff),1.264,0.000,0.085,1322,0,799537,4d48f4a,"clean checkout of release 1.1 beside the split proof's development: 14 of 14 steps, SIGNOFF PASS for both revisions, DEFs equal to run 060; the whole ECO proof answered in round 1 (second of three tries); on a second clean build of the same commit the split at the patch (22 changed, 100 new, 122 equal) passed and its faulty copy was caught"
067,ECO (make eco),,,,,,,608f849,"clean checkout, make eco THREADS=4 with the split ECO proof: base final netlist proof round 1, split PASS (22 changed, 100 new, 122 equal points), faulty copy caught, scan shift and reset checks passed; DEFs equal to run 060; split report byte-identical to the hand run's"
068,ECO (make eco),,,,,,,608f849,"second clean checkout beside runs 066 and 067: the same as run 067, split report byte-identical"
066,sign-off (make signoff),1.264,0.000,0.085,1322,0,799537,608f849,"clean checkout with the split ECO proof, side by side with runs 067 and 068: base sign-off SIGNOFF PASS (30 groups), DEFs equal to run 060, ECO step passed (base proof round 1, split PASS with the same report as runs 067 and 068, faulty copy caught); ECO sign-off SIGNOFF PASS (31 groups); 14 of 14 steps passed"
069,sign-off (make signoff --record),1.360,0.000,0.119,382,0,808631,106b6f8,"clean checkout, third start (the first two stopped by hand: to take in the block_end runs, and after the base electrical group failed on reg_addr[4] without a port buffer): base SIGNOFF PASS with the figures recorded; ECO sign-off failed the goal of at most 300 instances (347), the rest of the 14 steps passed; wire 4.88 m, 118.5 mW"
069e,ECO sign-off (record),0.541,0.000,0.119,,0,811064,b9171f2,"ECO with new flops on nearby reset branches, made by make -f tools/eco.mk on a copy of run 069's build: signoff --record SIGNOFF PASS (30 groups), 289 instances; split proof, faulty copy, scan shift and reset checks passed; margins of 10 and 20% for the patch's repair tried on copies (277 and 283 instances, two slew violations each)"
070,sign-off (make signoff --release),1.360,0.000,0.119,382,0,808631,adfdd2a,"release run of release 1.2, clean checkout: 14 of 14 steps, SIGNOFF PASS for both revisions under the release bars with record checks 19/19 and 20/20; base and ECO final DEFs equal to the record's builds; ECO 289 instances, setup +0.541 ns; split proof as on the record's build, faulty copy caught"
071,sign-off (make signoff),1.360,0.000,0.119,382,0,808631,adfdd2a,"clean checkout beside run 070: base final DEF equal to runs 069 and 070, but the base sign-off's routing check ended with an openroad process killed for memory (exit -9) while both runs' sign-offs ran at once, so signoff-base failed; stopped by hand after its loop-timing step"
072,sign-off (make signoff),1.360,0.000,0.119,382,0,808631,adfdd2a,"second clean checkout of release 1.2, beside run 070's later steps: 14 of 14 steps, SIGNOFF PASS for both revisions with record checks 19/19 and 20/20; base and ECO final DEFs equal to run 070's"
