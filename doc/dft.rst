Marshwort-DPD scan
==================

The block has full scan. After the floorplan every flop of the synthesized
netlist is replaced by its scan twin (``sdfrtp``, ``sdfstp`` or ``sdfxtp``)
under the same name, and after the first global placement the flops are
stitched into eight chains by location (``flow/scan_replace.tcl`` and
``flow/scan_stitch.tcl``, described in the implementation notes). No flop is
left out, and the six clock gates are scan cells (``sdlclkp``) whose test
enable is scan_en.

Chains
------

Each chain runs from its scan_in pin to its scan_out pin and holds the flops
of one clock only. The core_clk flops are ordered along a serpentine of 50 um
bands and cut into six chains of equal length, so a core chain wanders from
one floorplan region into the next. The lengths below were traced on the
placed netlist (``3_place``) and will move a little with every new netlist.

.. list-table:: Chains on the placed netlist
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop
     - Last flop
   * - 0
     - core_clk
     - 1,435
     - ``u_aligner.history[7][2]``
     - ``u_aligner.history[14][25]``
   * - 1
     - core_clk
     - 1,435
     - ``u_aligner.history[15][29]``
     - ``u_aligner.history[59][7]``
   * - 2
     - core_clk
     - 1,435
     - ``u_aligner.history[60][7]``
     - ``u_estimator.side[0]``
   * - 3
     - core_clk
     - 1,435
     - ``u_estimator.center_term[0]``
     - ``g_tap2.u_tap2.u_update.u_loop.wait_bin[7]``
   * - 4
     - core_clk
     - 1,435
     - ``g_tap2.u_tap2.u_update.u_loop.forward_match_2``
     - ``u_tap1.u_update.u_loop.hist2_gain_q[3]``
   * - 5
     - core_clk
     - 1,430
     - ``u_tap1.u_update.u_loop.hist2_count[7]``
     - ``u_uplink.stage_south_valid``
   * - 6
     - obs_clk
     - 436
     - ``u_aligner.u_fifo.in_i[0]``
     - ``u_obs_rst_sync.stage2``
   * - 7
     - reg_clk
     - 84
     - ``u_regs.u_front.held_wdata[19]``
     - ``u_reg_rst_sync.stage2``

That is 9,125 flops. A chain never ends on a synchronizer's first stage, so
chains 6 and 7 end on the second stage of their reset synchronizer. The
repair steps put buffers and inverter pairs on some links and on the scan
ports (scan_out[2] and scan_out[4] are driven by inverters), so the trace
counts inversions along each chain. A chain with an odd count would return
its input inverted. Every chain has an even count on this netlist.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops behind it
   * - ``u_tap0.u_update.u_clock_gate``
     - 984
   * - ``u_tap1.u_update.u_clock_gate``
     - 984
   * - ``g_tap2.u_tap2.u_update.u_clock_gate``
     - 984
   * - ``u_aligner.u_history_gate``
     - 2,048
   * - ``u_estimator.u_product_gate``
     - 227
   * - ``u_estimator.u_sum_gate``
     - 228

All six sit on core_clk. While scan_en is 1 each gate passes the clock
whatever its functional enable, so the 5,455 gated flops shift with the rest
of their chains.

Scan enable and test mode
-------------------------

scan_en reaches 9,131 pins (9,125 flops and the six gates) through a tree
that the placer's repair built, because the layout constraints leave scan_en
free. On the placed netlist it has 954 cells (673 inverters, 84 clock
inverters, 178 buffers, 16 clock buffers and 3 ``bufinv``), and the longest
path from the pin passes 17 of them. The trace checks that every SCE pin
sees scan_en without inversion.

test_mode drives only the select of the three reset bypass multiplexers, one
for each reset synchronizer. With test_mode at 1 the raw reset pins reach
the flops directly, so the tester controls the resets during shift and
capture.

Shift mode
----------

For shift, test_mode and scan_en are held at 1, the three resets are
released, and each chain is clocked by its own clock at 50 ns (20 MHz). A
bit driven on scan_in[k] before a rising edge appears on scan_out[k] after
as many rising edges as chain k has flops. The three clocks are
independent, so the core, observation and register chains can be shifted
together or one at a time.

Checks
------

Three scripts check the layout netlist. They run on any netlist written
after scan stitching, that is from the ``3_place`` stage on.

.. list-table::
   :header-rows: 1

   * - Check
     - File
     - Passes when
   * - chain trace
     - ``tests/scan/scan_chains.py``
     - every scan flop is on exactly one chain, each chain runs from its
       own scan_in to its own scan_out through SCD pins, buffers and
       inverters only, every flop of a chain has the chain's clock, and
       every SCE pin is fed from scan_en
   * - shift simulation
     - ``tests/scan/scan_shift_tb.sv``
     - every scan_out[k] equals its scan_in[k] delayed by the traced length
       of chain k, with no unknown bit
   * - reset check
     - ``tests/scan/netlist_xcheck_tb.sv``
     - tx_in_ready, tx_out_valid, reg_ack, ul_out_valid and ul_out_frame
       are known at every 1 ns sample from the assertion of the resets to
       the end of the run

The trace follows each chain backwards from scan_out[k] through the drivers
of the SCD nets until it reaches a port, and it fails on any other cell,
an unparsed netlist line, a flop on two chains or on none, and a missing
port. It writes the length and inversion of each chain for the shift
testbench.

The shift testbench is run in the four-state simulator with the kit's cell
models (``FUNCTIONAL``, no specify blocks) and the SRAM model in
``tb/models``. It holds test_mode and scan_en at 1 with the resets released,
and shifts a separate 31-bit LFSR sequence into every chain at once, each on
its own clock at 50 ns, for twice the longest chain plus 64 bits (2,934 on
the placed netlist). scan_in is driven and scan_out sampled at the falling
edge. Every bit after the first full chain length is compared, so unknown
bits from the unknown start state fall outside the comparison, while an X
inside it fails. When a chain mismatches, the testbench also searches for
the delay at which the output does follow the input, which tells a length
disagreement with the trace from a broken link.

The reset check runs the same netlist in functional mode (test_mode and
scan_en at 0) with the functional clocks (13.333 ns, 13.333 ns and 40 ns).
Every flop starts unknown. The three resets are asserted together at
0.2 ns for 200 ns, the specification's minimum, and released together.
Each control output comes straight from a flop with an asynchronous reset,
so it must be known from the assertion on. The first sample is taken 0.3 ns
after the assertion rather than a few edges later, because a flop that has lost
its reset turns known at its first clock edge inside the reset whenever its
D input is already known. After the reset the testbench reads ID (it must
read 0x4D445044 once init has ended), sends 20 samples and uplink words,
and ends 40 cycles later.

Running
-------

From the project's root::

   make -f tools/scan.mk scan-shift NETLIST=build/scan/3_place.v
   make -f tools/scan.mk netlist-xcheck NETLIST=build/scan/3_place.v

Without NETLIST both targets take ``build/scan/6_final.v``. A netlist named
after a stage under ``build/scan`` is written from a copy of that stage's
database, so the flow's results are only read. Each target fails when the
netlist can't be found or written, when the trace fails, and when the
simulator exits with an error or prints no pass line. Logs go to
``build/scan/STAGE/``. The simulator and its options are in ``tools/``.

Results
-------

Both checks were run on the netlist written from the ``3_place`` database
(120,865 instances with tap and fill cells, 9,125 scan flops, netlist
SHA-256 ``4537f7b1c20a62ad``) with the scripts of commit ``2295f52``. The
final database did not exist yet, so the 6_final netlist is unchecked.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run time
   * - chain trace
     - pass, eight chains, 9,125 of 9,125 flops, no inversion
     - 6 s
   * - shift simulation
     - pass, 2,934 shifts, every chain matched at its traced length
     - 2.2 s (build and run), 280 MB
   * - reset check
     - pass, 4,860 samples of five outputs, ID read 0x4D445044
     - 0.8 s (build and run), 214 MB

The four-state simulator was chosen for both, because it builds the
placed netlist (76,538 cells besides taps and fill) in about a second
and sees unknown bits. Verilator, which is two-state, was tried on the same
shift testbench with 4 build jobs. Its front end took 3 minutes, and its C++
compile had built 11 of 82 objects after 21 minutes, when it was stopped.

Each check was also seen to fail on a faulty copy of the placed netlist,
written by ``tests/scan/break_netlist.py``. The shift simulation was run on
the broken copies with the chain lengths of the good netlist, so that it is
seen to fail on its own and not only after the trace.

.. list-table::
   :header-rows: 1

   * - Faulty copy
     - Trace
     - Simulation
   * - chain 3 cut at flop 700 (SCD tied low)
     - fail, link 735 from the end is undriven, 700 flops on no chain
     - fail, chain 3 has 748 mismatches and no delay reproduces the input
   * - chain 6, SCD nets of flops 200 and 201 swapped
     - fail, ``u_aligner.u_fifo.memory[12][8]`` is on no chain
     - fail, chain 6 follows its input after 435 shifts, trace says 436
   * - reset of the reg_ack flop tied off
     - not applicable
     - reset check fails, reg_ack unknown from the first sample on, and
       the read of ID is never acknowledged

Not covered
-----------

The checks cover shift only. Capture, pattern generation and fault coverage
are not run, and shift timing is left to the timing sign-off of the scan
mode. The simulation uses zero-delay cell models, so a hold violation on a
shift path is not seen here.
