Marshwort-DPD integration notes
===============================

Marshwort-DPD is delivered as one hard block, ``marshwort_dpd``, for one
transmit chain. A two-transmitter radio places two instances side by side,
each with its own clocks, resets and register port. The block contains nine
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros and its own power grid, and the
chip connects to it through pins on all four edges. The behaviour at the
ports and the register map are in the interface document, and the formats,
clocks and reset effects in the specification. This note covers what the
chip has to provide around the block.

Pins and edges
--------------

Every pin is a signal pin on met2 or met3 at the edge named below. Every
transmit and uplink pin is registered inside the block with no logic
between pin and flip-flop, except tx_out_ready, which drives the output
register's load enable and the output buffer's pop directly. The chip's
receiver must therefore produce tx_out_ready within the transmit input
budget after core_clk.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Clock
   * - core clock and reset
     - core_clk, core_rst_n
     - west
     - core_clk
   * - transmit input
     - tx_in_valid, tx_in_ready, tx_in_i, tx_in_q
     - west
     - core_clk
   * - transmit output
     - tx_out_valid, tx_out_ready, tx_out_i, tx_out_q
     - east
     - core_clk
   * - observation
     - obs_clk, obs_rst_n, obs_valid, obs_i, obs_q
     - west
     - obs_clk
   * - register port
     - reg_clk, reg_rst_n, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - west
     - reg_clk
   * - uplink in
     - ul_in_valid, ul_in_frame, ul_in_i0, ul_in_q0, ul_in_i1, ul_in_q1
     - south
     - core_clk
   * - uplink out
     - ul_out_valid, ul_out_frame, ul_out_i0, ul_out_q0, ul_out_i1, ul_out_q1
     - north
     - core_clk
   * - test
     - test_mode, scan_en, scan_in, scan_out
     - west
     - each chain's clock

The input and output budgets of each group are the specification's targets,
counted from the mean clock arrival at the block's registers. The block was
timed with a ``sky130_fd_sc_hd__buf_4`` driving each input and 10 fF on each
output, so a chip net with a weaker driver or a larger load must be
re-timed at the top.

The uplink pins lie in line with the north-south channel between two tap
columns, so the chip's uplink bus should cross the block at that channel.
Each bit passes two registers on core_clk, the first by the south pins and
the second by the north pins (since run 040; the floorplan check holds each
stage within 60 um of its edge).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Logic
   * - core_clk
     - 13.333 ns
     - reference
     - everything but the two front ends
   * - obs_clk
     - 13.333 ns
     - asynchronous, any phase
     - write side of the observation FIFO
   * - reg_clk
     - 40 ns
     - asynchronous
     - register port front end

The three clocks may come from unrelated sources. Every crossing between
them passes a two-flop synchronizer or a Gray-coded pointer inside the block,
so the chip needs no timing relation between them. In scan shift all three
clock pins run at 50 ns.

Resets
------

Each clock has its own active-low reset pin. Inside the block each reset is
asserted asynchronously and released through a two-flop synchronizer
(``dpd_reset_sync``) on its own clock:

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Reset input
     - Resets
   * - u_core_rst_sync
     - core_clk
     - core_rst_n
     - the whole core_clk domain
   * - u_obs_rst_sync
     - obs_clk
     - obs_rst_n and core_rst_n
     - the observation input and the FIFO write side
   * - u_reg_rst_sync
     - reg_clk
     - reg_rst_n
     - the register port front end

A core reset also resets the observation domain, because it must flush both
sides of the observation FIFO. The other crossings are carried as levels.
The observation reset reaches the core side of the FIFO through a
synchronizer on core_clk, and the core reset reaches the register front end
through one on reg_clk, so the front end can end a transfer in flight.

Each reset must be held low for the specification's minimum length with all
three clocks running. The slowest response to a reset is the register front
end ending a transfer after a core reset. The core's alive level falls at
once and stays low until init ends. The front end needs up to one reg_clk
period until its first synchronizer edge, one more until the second, and
one for its acknowledge register, 120 ns in all. The minimum of 200 ns
leaves two reg_clk periods beyond that. A clock that is stopped during a
reset delays these responses until it runs again.

The resets may be asserted and released in any order. After core_rst_n is
released the block writes the reset content of all nine tables, which takes
256 core_clk cycles plus the synchronizer (about 3.5 us). tx_in_ready stays
low and the register port holds its acknowledge until then.

Scan
----

The block has eight scan chains, each within one clock domain, so no
lock-up latch is needed:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - scan_in[5:0], scan_out[5:0]
     - core_clk
   * - scan_in[6], scan_out[6]
     - obs_clk
   * - scan_in[7], scan_out[7]
     - reg_clk

In functional use test_mode and scan_en must be held at 0. For scan shift
the chip drives test_mode to 1, which makes every reset pin drive its domain
directly and bypasses the synchronizers, and it toggles scan_en as the shift
enable. scan_en is timed as an input with 40% of the shift clock period, and
it also opens the clock gates on the update engines, the estimator and the
reference history. The chains are stitched by placement, so the order of
flip-flops in a chain is only known from the block's netlist. In the RTL
scan_out is tied low.

The SRAMs are not in any chain, and their contents are not kept across a
shift. A test program must therefore release core_rst_n and wait for init
to end before it runs functional patterns that read the tables.

Power
-----

The block's supply pins are its met5 straps (VPWR and VGND). The chip feeds
them at their west and east ends, which are the feed points used for the
block's static IR-drop figure. Each SRAM draws its own supply from the met4
straps that cross it. The block's share of the drop is the specification's
figure, so the chip's own grid must stay within whatever the chip-level
budget leaves above it.

Instances for the floorplan
---------------------------

The chip's scripts and the block's own floorplan find objects by instance
name. The taps are ``u_tap0`` and ``u_tap1`` at the top and ``g_tap2.u_tap2``
inside the generate block that NUM_TAPS enables, each with ``u_live``,
``u_shadow`` and ``u_count`` around one ``u_macro``. The uplink registers
are ``u_uplink.stage_south_*`` and ``u_uplink.stage_north_*``.

Hand-off views
--------------

``make views`` writes, for each revision (build/views/base and
build/views/eco), the final GDS, the routed netlist, the parasitics of the
routed layout extracted with the kit's max and min rules
(marshwort_dpd_max.spef and marshwort_dpd_min.spef), the block's SDC, a LEF
abstract of the outline, pins and blockages, and a Liberty timing model at
ss 1.60 V 100 C (with the max parasitics) and at ff 1.95 V -40 C (with the
min parasitics), written by ``flow/write_views.tcl``. The flow's own final
SPEF, which the platform's extraction rules make with less capacitance on
long nets, is not handed off. Each timing model is written in a session of its
own with only that corner's libraries and parasitics loaded, because a
session with several corners loaded gives the fast model the slow delays
and would hide hold misses at the chip. The models are written from a copy
of the block's SDC without its set_driving_cell line, since the chip brings
its own drivers. On run 038's layout both models came out byte for byte the
same with and without that line; the SDC's copy stands beside each model in
the views folder. The models describe functional mode only (scan_en held
low). ``make views`` built both revisions' views from run 038's layouts
with these scripts; no chip-level timing has been run against them.
