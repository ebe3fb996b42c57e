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

The picture is generated from the final DEF by `flow/save_image.tcl` (width
720, supply wiring hidden): the SRAM columns of taps 2, 1 and 0 from west to
east, the transmit path and the aligner in the west strip, and the uplink bus
crossing north to south in the channel east of tap 1.

## Targets and results

Both revisions are signed off. `make signoff THREADS=8 SIGNOFF_ARGS=--record`
from a clean checkout of commit b46de29 with an empty build folder (run 040)
rebuilt the base layout from synthesis to GDS, with the uplink's two
register stages now held by their pins as the plan's floorplan places them,
and gave SIGNOFF PASS for it, then made the late change as an ECO on that
routed database and gave SIGNOFF PASS for the ECO revision, and passed
every other step of it. The layout change moved the recorded figures (setup
slack from +0.421 to +0.851 ns), so run 040 wrote them to
[runs/signoff.csv](runs/signoff.csv), and the record check was not judged in
that run. Run 041, `make signoff` from a clean checkout against that record,
rebuilt the same final DEF byte for byte and passed the base sign-off with
its record check; its ECO step failed on the equivalence search, and the
ECO sign-off run by hand on the same build passed with its record check (see
the open items and [runs/041_make_signoff_record.rst](runs/041_make_signoff_record.rst)). The figures below come from run
040's reports unless the last column says otherwise. Figures that touch the
SRAMs rest on the kit's typical-only timing view and the specification's
5 mW per macro, so they are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core and observation clocks, setup at ss 1.60 V 100 C | 75 MHz, 400 ps uncertainty, 5% derate | +0.851 ns | run 040 |
| Register port clock | 25 MHz | met (worst path above is core_clk) | run 040 |
| Hold at ss, tt and ff | 50 ps uncertainty | +0.128 ns (ff) | run 040 |
| Scan shift mode | 20 MHz, every corner | met at every corner | run 040 |
| Port budgets | 5.3 / 6.0 / 6.7 / 14 / 7.3 ns | met at every port, port register skew 0.229 ns at most | run 040 |
| Clock insertion and spread at the port registers | not stated; the project's report | core_clk 3.10 to 3.53 ns late at ss, 1.16 to 1.28 ns at ff; spread within a port group 0.167 ns at most (tx_in, ss) | run 040 (`make port-clocks`) |
| Latency, input port to output port | at most 8 cycles, fixed | 7 cycles, also after stalls | run 040 (bench) |
| Throughput | one sample per cycle | 1000 samples per 1000 cycles | run 040 (workload run) |
| Static IR drop per rail | 3%, SRAMs at 5 mW | 0.43% VDD, 0.39% VSS, fed at the met5 strap ends | run 040 |
| Power, workload at tt | none given | 119.6 mW (71.0 mW SRAMs, estimate) | run 040 |
| Outline | near 3:2, 46% starting utilization | 2,781.62 x 1,855.04 um core (1.499:1), 45.97% at the floorplan | flow report, run 040 build |
| Standard-cell area at the floorplan | | 655,442 um2 with scan flops, 1,716,413 um2 of SRAMs | flow report, run 040 build |
| Uplink register stages | first by the south pins, second by the north pins (plan) | all 66 first-stage registers within 40 um of the south edge, all 66 second-stage within 45 um of the north edge, in the tap 1 to tap 0 channel | run 040 (`make check-floorplan`) |
| Layers | signals met1 to met4, grid met4 and met5 | no signal above met4, no supply above met5 | run 040 |
| DRC, LVS, antennas | clean | 0 violations, LVS match, antennas clean | run 040 |
| Metal density | not stated; the kit's deck | clean on both revisions; clear area 0.60 (met5) to 0.84 (li1), whole layout only | run 040 (`make density`) |
| Final netlist against the RTL | equivalence in sign-off | EQUIVALENT, both revisions, scan held off | run 040 (equivalence checker) |
| Cells | about 58,000 after synthesis with three taps (the first estimate of about 40,000 as placed was low; plan, Size) | 58,348 after synthesis (9,126 flops), 81,064 placed with taps and fill | run 040 |
| Coverage | 90% lines and branches | 99.6% lines, 98.3% branches | run 040 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | run 040 |
| Late change as a routed ECO | at most 300 instances added or moved, macros and tree fixed | 238 added, 0 moved, setup +0.710 ns, hold +0.128 ns, clock slew 106.2 ps; SIGNOFF PASS | run 040 |

Runs and their records are in [runs/](runs/), with the table in
[runs/runs.csv](runs/runs.csv).

## Status

The RTL was frozen at commit beee584. Later changes to the frozen revision
need a reason from a report, a review or a failing test. One has been made
since: the estimator's side term (eda11fc), after a failing bench check
(run 025). The layout changed once after the freeze, with the RTL as it
was: the uplink's register stages were placed by their pins (b46de29), after
the port register report showed both stages of each bit side by side away
from the pins, against the plan's floorplan (run 040). The late change
(THRESHOLD on saturated bins) is kept as patches in [eco/](eco/) and applied
to a copy by make, so the frozen revision always rebuilds. The ECO is
described in [doc/eco.rst](doc/eco.rst). Its sign-off compares the layout
with the ECO netlist (the routed base netlist with the patch applied),
because that is what the layout is made from. A fresh synthesis of the
patched sources builds the multipliers differently, and the equivalence
check against it left 102 registers undecided (run 030). The ECO netlist is
proved equal to the patched RTL by the ECO's own equivalence step.

[signoff/pending](signoff/pending) is empty.

Open items and known weaknesses:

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
- The sign-off's rtl check leaves 1,218 of about 28,000 compare points
  (shadow SRAM data inputs among them) to random simulation, in both
  revisions. The project's own equivalence proofs of the final netlists
  against the RTL (`make final-equiv`, and the ECO's equivalence step)
  decide every point, with scan held off (run 034).
- The kit's density deck, which sign-off's drc check runs
  (`[decks] density = true`), measures the clear area of each layer over the
  whole layout only (no windows, no minimum metal density). The SRAMs are
  black boxes in DRC and LVS.
- The equivalence checker's search is randomized: on one job it either
  proves the pair within minutes or runs out of any budget (run 035). The
  base revision's steps are guided by the synthesis run's inner stages,
  and every equivalence step repeats a try without an answer, up to four
  tries of 600 s; an ECO step without hints can therefore take up to 40
  minutes. Only a checked certificate passes
  ([tools/README.rst](tools/README.rst)). In run 041 the ECO step got no
  answer in all four tries, on the same netlist that run 040 proved at the
  first try, so that `make signoff` failed its ECO sign-off step (listed
  miss). The ECO sign-off, run by hand on that build, passed with its
  record check against run 040's record.
- A known weakness of the function, listed in
  [doc/verification.rst](doc/verification.rst): after a reset of the
  observation side alone the host must correct INTEGER.

## Use

The landing test, run by CI (`.ci/run`):

    make test

It runs the sign-off command's lock, design, bench, coverage and mutants
groups, the layout flow through global placement, the equivalence of the
placed netlist with the RTL, the early sign-off of the placed layout and the
floorplan and scan check, and prints the number of steps passed and failed.
It took about five to six minutes on this machine (runs 036, 039 and 042).

    make signoff

rebuilds every level from a clean checkout to GDS, the ECO included, runs the
sign-off command on both revisions and the project's own checks (loop proof,
scan shift through every chain, the four-state reset simulation on RTL and
netlist, the final netlist's equivalence with the RTL, clock insertion delay and skew at the port
registers, the floorplan and scan targets) and builds the hand-off views. It
took 90 to 95 minutes on 8 threads (runs 037 and 038). Right after the base
sign-off it runs `make loop-timing`, which times the update loops and the
block's worst paths on the parasitics that sign-off extracted (about a
minute and a half on run 040's build).
Other targets: `make bench`, `make bench-fourstate`, `make xcheck`,
`make loop-proof`, `make synth`, `make place`, `make route`, `make finish`,
`make scan-shift`, `make netlist-xcheck`, `make final-equiv`, `make port-clocks`, `make loop-timing`, `make eco-rtl`, `make eco`,
`make views` (both revisions' hand-off views, described in
[doc/integration.rst](doc/integration.rst); `make handoff` writes them from
finished layouts). Build outputs go to `build/`.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with OpenROAD, Yosys, Verilator, KLayout,
Magic and Netgen, Python 3 with NumPy, and the team's synthesis, layout,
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
