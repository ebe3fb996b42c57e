# Marshwort-DPD

Marshwort-DPD is the memory-tap lookup-table digital predistorter of one
transmit chain in a two-transmitter private-LTE small cell. Each 12-bit I/Q
sample picks a bin from its squared amplitude, three taps multiply the current
sample and the two before it by complex gains from their own tables, and the
sum leaves as a 14-bit I/Q sample seven cycles later. A feedback path aligns
the power amplifier's observed output with what was sent and adapts the
tables through a shadow copy, a per-bin read-modify-write loop and a secant
slope per tap. The block runs at 75 MHz on sky130hd, flat, with nine
`sky130_sram_1kbyte_1rw1r_32x256_8` macros.

Layout picture: not yet committed (the layout is at global routing).

## Targets and results

Figures come from the runs named in the last column. "open" means not
measured yet.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C | 75 MHz, 400 ps uncertainty | +0.111 ns at global route (estimate, no extraction) | flow at 57,730 cells |
| Hold at ff | 50 ps uncertainty | +0.149 ns at global route (estimate) | same |
| Latency, input port to output port | at most 8 cycles | 7 cycles | bench, `signoff --only bench` |
| Throughput | one sample per cycle | 1000 samples per 1000 cycles | bench workload run |
| Static IR drop per rail | 3%, SRAMs at 5 mW | open | |
| Outline | near 3:2, 46% starting utilization | 2,778.86 x 1,852.32 um core, 45.99% | floorplan |
| Routing | signals met1 to met4, grid met4 and met5 | open | |
| Cells | about 40,000 planned, ceiling 80,000 | 57,730 after synthesis, 9,122 flops | synthesis |
| Sign-off | SIGNOFF PASS at every level | not signed off | |

## Use

The landing test, run by CI:

    make test

It runs the sign-off command's lock, design and bench groups, the layout flow
through global placement, the equivalence of the placed netlist with the RTL,
the early sign-off of the placed layout and the floorplan and scan check.
Other targets: `make bench`, `make bench-fourstate`, `make xcheck`,
`make loop-proof`, `make synth`, `make place`, `make route`, `make finish`,
`make scan-shift`, `make netlist-xcheck`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD, Yosys, Verilator, KLayout, Magic and
Netgen, Python 3 with NumPy, and the team's synthesis, layout, simulation and
equivalence tools, whose versions and roles are listed in
[tools/README.rst](tools/README.rst). The sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros is read from `$PDK_ROOT`.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, formats, clocks and resets
- [doc/interface.rst](doc/interface.rst): ports, register map, outcomes of colliding requests
- [doc/integration.rst](doc/integration.rst): what chip integration needs
- [doc/transmit.rst](doc/transmit.rst), [doc/update_loop.rst](doc/update_loop.rst), [doc/feedback.rst](doc/feedback.rst): the units
- [doc/implementation.rst](doc/implementation.rst): floorplan, grid, clock tree and flow
- [doc/dft.rst](doc/dft.rst): scan
- [doc/verification.rst](doc/verification.rst): testbench, model and results
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes
