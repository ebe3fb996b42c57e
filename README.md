# Marshwort-DPD

Marshwort-DPD is the memory-tap lookup-table digital predistorter of one
transmit chain in a two-transmitter private-LTE small cell. Each 12-bit I/Q
sample picks a bin from its squared amplitude, three taps multiply the current
sample and the two before it by complex gains from their own tables, and the
sum leaves as a 14-bit I/Q sample seven cycles later. A feedback path aligns
the power amplifier's observed output with what was sent and adapts the
tables through a shadow copy, a per-bin read-modify-write loop and a secant
slope per tap. The block runs at 75 MHz on sky130hd, flat, with nine
`sky130_sram_1kbyte_1rw1r_32x256_8` macros in three columns, one column per
tap.

![Routed layout](doc/layout.png)

The picture is generated from run 069's final DEF, which runs 070 and 072 rebuilt byte for byte, by `flow/save_image.tcl`
(width 720, supply wiring hidden): the SRAM columns of taps 2, 1 and 0 from
west to east beside a narrow west strip, and the units in the channels
between the columns, with the uplink bus crossing north to south in the
channel east of tap 1.

## Release

This is release 1.2, at commit adfdd2a. It delivers both revisions:
the base revision and the late change (THRESHOLD on saturated bins),
made as an ECO on the base's routed database. Release 1.2 corrects the
estimator's block end in both revisions (CONTROL taken once per block end,
and a lowered BLOCK_LENGTH honoured), so both were laid out again. Its core
is one site (0.46 um) narrower than release 1.1's (commit d25d916), so a
chip floorplan must take the new LEF. What the release holds, the figures of
its release run and what is open are in [doc/release.rst](doc/release.rst).

## Targets and results

Both revisions are signed off. `make signoff THREADS=8 SIGNOFF_ARGS=--release` from a clean checkout of commit adfdd2a with an empty build folder (run 070, 09:24 to 10:59 on 2026-12-26) passed all 14 of its steps: SIGNOFF PASS for the base and the ECO revision under the release bars, each with its record check, and every project check, the hand-off views of both revisions included. Run 071, a second clean checkout of the same commit beside it, rebuilt the same base layout byte for byte, but its base sign-off failed when the machine's memory ran out with both sign-offs at once and a routing-check process was killed, so run 072, a further clean checkout of the same commit, ran `make signoff THREADS=8` beside run 070's later steps (10:00 to 11:35 on 2026-12-26) and passed all 14 steps, with the same final layouts byte for byte. The record in [runs/signoff.csv](runs/signoff.csv) holds the base figures of run 069 and the ECO figures of the sign-off of the same ECO layout rebuilt on run 069's base ([runs/069_estimator_block_end.rst](runs/069_estimator_block_end.rst)). The figures below come from run 070's reports unless the last column says otherwise. Figures that touch the SRAMs rest on the kit's typical-only timing view and the specification's 5 mW per macro, so they are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core and observation clocks, setup at ss 1.60 V 100 C | 75 MHz, 400 ps uncertainty, 5% derate | +1.360 ns | run 070 |
| Register port clock | 25 MHz | met (worst path above is core_clk) | run 070 |
| Hold at ss, tt and ff | 50 ps uncertainty | +0.119 ns (ff, an aligner register pair) | run 070 |
| Scan shift mode | 20 MHz, every corner | met at every corner (setup +8.305 ns at ss) | run 070 |
| Port budgets | 5.3 / 6.0 / 6.7 / 14 / 7.3 ns | met at every port, port register skew 0.198 ns at most | run 070 |
| Update loop, routed | one cycle (specification's risk) | worst loop path +1.580 ns (tap 1, to shadow din0), outside the block's ten worst | run 070 (`make loop-timing`) |
| Clock insertion and spread at the port registers | not stated; the project's report | core_clk 3.32 to 3.50 ns late at ss, 1.23 to 1.32 ns at ff; spread within a port group 0.184 ns at most (ul_out, ss) | run 070 (`make port-clocks`) |
| Latency, input port to output port | at most 8 cycles, fixed | 7 cycles, also after stalls | run 070 (bench) |
| Throughput | one sample per cycle | 1000 samples per 1000 cycles | run 070 (workload run) |
| Static IR drop per rail | 3%, SRAMs at 5 mW | 0.41% VDD, 0.39% VSS, fed at the met5 strap ends | run 070 |
| Power, workload at tt | none given | 118.5 mW (71.0 mW SRAMs, estimate) | run 070 |
| Outline | near 3:2, 46% starting utilization; die at most 5.30 mm2 at RTL freeze | 2,781.16 x 1,855.04 um core (1.499:1), die 5.258 mm2, 45.97% at the floorplan | run 070 |
| Standard-cell area at the floorplan | | 655,161 um2 with scan flops, 1,716,413 um2 of SRAMs | flow report, run 070 build |
| Uplink register stages | first by the south pins, second by the north pins (plan) | all 132 within 60 um of their edge, in the tap 1 to tap 0 channel, on the placed and final layouts | run 070 (`make check-floorplan`) |
| Global-route overflow | not stated | 382 tracks over the adjusted capacity at the first global route, 320 after repair, none past a gcell edge's real tracks | run 070 build |
| Layers | signals met1 to met4, grid met4 and met5 | no signal above met4, no supply above met5 | run 070 |
| DRC, LVS, antennas, metal density | clean, by the kit's decks | 0 violations, LVS match, antennas clean, density rules clear | run 070 |
| Final netlist against the RTL | equivalence in sign-off | EQUIVALENT, base revision, scan held off; the ECO revision by the proof split at the patch | run 070 (equivalence checker and split) |
| Cells | about 58,000 after synthesis with three taps (the first estimate of about 40,000 as placed was low; plan, Size) | 58,216 after synthesis (9,129 flops), 79,581 placed with taps and fill | run 070 |
| Coverage | 90% lines and branches | 99.6% lines, 98.3% branches | run 070 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | run 070 |
| Late change as a routed ECO | at most 300 instances added or moved, macros and tree fixed | 289 added, 0 moved, 42 removed, setup +0.541 ns, hold +0.119 ns, clock slew 112.2 ps; SIGNOFF PASS | run 070 |

Runs and their records are in [runs/](runs/), with the table in
[runs/runs.csv](runs/runs.csv).

## Status

The RTL was frozen at commit beee584. Later changes to the frozen revision
need a reason from a report, a review or a failing test. Two have been made
since: the estimator's side term (eda11fc), after a failing bench check
(run 025), and the estimator's block end (8c52cee), which now takes
ALIGN_EN, SECANT_EN and AUTO_COMMIT once when the block's last sample is
taken and ends a block whose count is already past a lowered BLOCK_LENGTH,
after the bench's block_end runs failed on it. That change is release 1.2
(runs 069 to 071), with a buffer added by the flow at every data port that
placement left on a logic pin (272ca7e) and the ECO's new flops on nearby
reset branches (b9171f2). The layout changed three times after the freeze, with the RTL as
it was: the uplink's register stages were placed by their pins (b46de29, run
040); the channel that the uplink shares with the update engines was
made 90 um wider with a setup margin for the repair, which took global-route
overflow from 2,803 to 879 tracks and setup slack from +0.851 to +1.231 ns
(run 043); and the west strip was narrowed from 550 to 250 um (9531570),
because the placer left it mostly empty while the channels overflowed by
879 to 3,955 tracks depending on the placement seed (runs 051, 058 and
059). That change is release 1.1 (runs 061 to 063). The late change (THRESHOLD on saturated bins) is kept as patches
in [eco/](eco/) and applied to a copy by make, so the frozen revision always
rebuilds. The ECO is described in [doc/eco.rst](doc/eco.rst). Its sign-off
compares the layout with the ECO netlist (the routed base netlist with the
patch applied), because that is what the layout is made from. A fresh
synthesis of the patched sources builds the multipliers differently, and the
equivalence check against it left 102 registers undecided (run 030). The
ECO netlist is proved equal to the patched RTL by the ECO's own equivalence
step.

[signoff/pending](signoff/pending) is empty.

Open items and known weaknesses:

- Closure: two clean `make signoff` runs of one commit have passed every
  step with SIGNOFF PASS for both revisions four times: runs 048 and 049,
  runs 055 and 056 (release 1.0's layout), runs 062 and 063 (release 1.1)
  and runs 070 and 072 (release 1.2, commit adfdd2a). In runs 070 and 072
  the ECO's equivalence step was the proof split at the patch (the
  equivalence item below), which has no random part. Run 071, beside run
  070, failed its base sign-off when a routing-check process was killed
  for memory. In the earlier pairs the ECO step was the equivalence
  checker's whole proof, which passed in run 048 only in its second round
  of tries and in runs 052 and 053 not at all.
- The stand-alone SDCs name one reference register per clock, chosen at ss.
  At ff the project's SDC counts the budgets from other registers, and the
  worst port slacks differ by up to 5.1 ps (reg_clk ports) on release 1.1's
  views, and by up to 29 ps on core_clk ports on release 1.0's
  ([doc/integration.rst](doc/integration.rst)).
- Review case E2 of the late change (the edge at which THRESHOLD applies)
  is checked at the exact accept edge only by a check bound to the RTL's
  hierarchy, in the project's own bench runs (`make eco-rtl`). The sign-off
  command's bench, gatesim and mutants groups run the same bench without
  it, and from the ports the bench places a write only to within its
  request and acknowledge.
- Mutants that survive change no output at the block's ports, for the
  reasons given in [doc/verification.rst](doc/verification.rst) (base
  revision) and [doc/eco.rst](doc/eco.rst) (tap 1's forward_match_1, in the
  ECO revision's draw).
- The sign-off's rtl check leaves 1,215 of 28,029 compare points (1,216 of 28,104
  in the ECO revision)
  (shadow SRAM data inputs among them) to random simulation. The project's own equivalence proofs of the final netlists
  against the RTL (`make final-equiv`, and the ECO's equivalence step)
  decide every point, with scan held off.
- The kit's density deck, which sign-off's drc check runs
  (`[decks] density = true`), measures the clear area of each layer over the
  whole layout only (no windows, no minimum metal density). The SRAMs are
  black boxes in DRC and LVS.
- ECO equivalence. The equivalence checker's whole proof of the ECO netlist against the
  patched RTL is randomized and answered in some tries only (8 of 9 tries on
  release 1.1's netlist, run 064; 9 of 20 on release 1.0's before, runs 044
  and 050; its history is in
  [runs/057_eco_proof_guidance.rst](runs/057_eco_proof_guidance.rst) and
  [tools/README.rst](tools/README.rst)). Since run 065 the ECO step proves
  the netlist split at the patch instead ([doc/eco.rst](doc/eco.rst),
  Equivalence proof): the ECO final netlist equals the base final netlist at
  every compare point but 22 changed and 100 new ones, the patched RTL
  differs from the base RTL at exactly those points, and at all 122 the ECO
  netlist equals the patched RTL. SAT sweeping and one SAT call a point
  decide it in about 6 minutes (the step, with the base proof and the faulty copy, in about 15), with nothing drawn at random, and a faulty
  copy fails it. Its weaknesses: it rests on the base final netlist
  matching the base RTL point by point with registers paired by name,
  whereas the equivalence checker proves the base pair with registers free and fails in
  its one-to-one mode on the output FIFO's undefined read past its end (run
  050), and the same method showed 27,302 of that pair's 28,855 points
  equal and left its arithmetic cones open (run 065's record); and the
  comparison of the two RTL revisions takes Yosys's undefined values as 0
  in both.
- Floorplan and placement seed (review F1 and G1 to G4 in
  [doc/design_review.rst](doc/design_review.rst)). Release 1.0's floorplan
  overflowed at global route by 879 to 3,955 tracks over five placement
  seeds, with a setup miss in tap 2's update loop at one of them, and its
  signed-off layout was the best of the five draws (runs 051 and 058).
  The narrower west strip of releases 1.1 and 1.2 gave 159 to 1,487 tracks
  over the same seeds (mean 831 against 2,243) and held setup at every seed
  (run 059, release 1.1's netlist). At the flow's own seed release 1.1 had
  1,322 tracks and release 1.2 has 382, so the figure rests on the
  placer's draw, which any netlist change moves. Release 1.2's ECO takes
  289 instances of the specification's 300 (267 in release 1.1, 254 in
  release 1.0), so little room is left for a larger late change. Nothing
  but the placer's draw keeps tap 2's update loop out of the narrower strip
  (G2, open); release 1.2's loop paths have +1.580 ns or more.
- Known weaknesses of the function, listed in
  [doc/verification.rst](doc/verification.rst): after a reset of the
  observation side alone, or a loss of pairing (PAIRING_LOST) while
  transmitting, the pairing stays off until the host pauses transmission
  for longer than the loop's delay or corrects INTEGER.

## Use

The landing test, run by CI (`.ci/run`):

    make test

It runs the sign-off command's lock, design, bench, coverage and mutants
groups, the layout flow through global placement, the equivalence of the
placed netlist with the RTL, the early sign-off of the placed layout and the
floorplan and scan check, and prints the number of steps passed and failed.
`.ci/run` with an empty HOME passed 5 of 5 steps in about five minutes
at commits 220b7b2 and 42eb27b, each beside a sign-off run, on the present
machine, and in
five to nine minutes on earlier machines (runs 036 to 047, commits
96b398c to 608f849).

    make signoff

rebuilds every level from a clean checkout to GDS, the ECO included, runs the
sign-off command on both revisions and the project's own checks (loop proof,
scan shift through every chain, the four-state reset simulation on RTL and
netlist, the final netlist's equivalence with the RTL, clock insertion delay and skew at the port
registers, the floorplan and scan targets) and builds the hand-off views. It
took 1 h 34 min alone on 8 threads on the present machine (run 069) and
1 h 35 min beside a second run (run 070). Two sign-offs whose checks run at
the same time can exhaust its 47 GB (run 071), so runs side by side should
be started apart. Right after the base
sign-off it runs `make loop-timing`, which times the update loops and the
block's worst paths on the parasitics that sign-off extracted (about a
minute and a half).
Other targets: `make bench`, `make bench-fourstate`, `make xcheck`,
`make loop-proof`, `make synth`, `make place`, `make route`, `make finish`,
`make scan-shift`, `make netlist-xcheck`, `make final-equiv`, `make port-clocks`, `make loop-timing`, `make eco-rtl`, `make eco`,
`make views` (both revisions' hand-off views, described in
[doc/integration.rst](doc/integration.rst); `make handoff` writes them from
finished layouts). Build outputs go to `build/`.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with OpenROAD, Yosys, Verilator, KLayout,
Magic and Netgen, OpenSTA (`sta`), Python 3 with NumPy, and the team's synthesis, layout,
simulation and equivalence tools. Their versions, the step each one runs and
their make includes are in [tools/README.rst](tools/README.rst). The sky130A
PDK with sky130_fd_sc_hd and sky130_sram_macros is read from `$PDK_ROOT`.

## Documents

- [doc/spec.rst](doc/spec.rst): the plan, formats, clocks and resets
- [doc/interface.rst](doc/interface.rst): ports, register map, outcomes of colliding requests
- [doc/integration.rst](doc/integration.rst): what chip integration needs
- [doc/transmit.rst](doc/transmit.rst), [doc/update_loop.rst](doc/update_loop.rst), [doc/feedback.rst](doc/feedback.rst): the units
- [doc/implementation.rst](doc/implementation.rst): floorplan, grid, clock tree and flow
- [doc/dft.rst](doc/dft.rst): scan
- [doc/verification.rst](doc/verification.rst): testbench, model and results
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes
