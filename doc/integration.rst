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
counted as described under Port budgets below. The block was
timed with a ``sky130_fd_sc_hd__buf_4`` driving each input and 10 fF on each
output, so a chip net with a weaker driver or a larger load must be
re-timed at the top.

The uplink pins lie on the stretch from x = 1,676.5 to 2,163.2 um, 20 um
inside the north-south channel between the tap 1 and tap 0 columns
(x = 1,656.46 to 2,183.16 um), so the chip's uplink bus should cross the
block there.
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

Each clock has its own tree inside the block, built from its pin, so every
register sees the edge well after the pin does. ``make port-clocks`` measured
this insertion delay on the base layout of release 1.2 (run 070), from the
clock pin to the clock pin of every register of that clock (late arrival
with the 5% derate, in ns):

.. list-table::
   :header-rows: 1

   * - Clock
     - ss min
     - ss mean
     - ss max
     - ff min
     - ff mean
     - ff max
   * - core_clk
     - 3.318
     - 3.522
     - 3.658
     - 1.222
     - 1.314
     - 1.367
   * - obs_clk
     - 0.795
     - 0.800
     - 0.807
     - 0.318
     - 0.320
     - 0.323
   * - reg_clk
     - 0.751
     - 0.767
     - 0.774
     - 0.286
     - 0.297
     - 0.300

The same report on the ECO revision is within 5 ps of these, except for the
latest core_clk register, which the edge reaches at 3.675 ns (ss) and
1.374 ns (ff). Within one port group the registers spread by 0.184 ns at
most in the base revision and 0.205 ns in the ECO revision (ul_out at ss),
and the implementation notes give every group.

The chip's tree must treat each clock pin of the block as a sink that
already carries the mean insertion delay. The edge has to reach core_clk
about 3.52 ns (ss) or 1.31 ns (ff) before it reaches the chip's own
registers that exchange data with the block, and obs_clk and reg_clk
0.80 and 0.77 ns (ss) before theirs, so that both ends of each port path are
clocked together. The timing models carry this delay as min and max
clock-tree-path arcs on each clock pin, for a tree builder that balances
against them. A chip that balances to the clock pin instead fails hold on
every input to the block by up to the insertion delay, since the block's
registers capture that much later, and loses the same time from every
output path.

Port budgets
------------

Every input and output budget counts from the clock edge at one register of
its clock, the one whose arrival lies nearest the mean over all registers of
that clock. In the hand-off SDC this is the ``-reference_pin`` of each
``set_input_delay`` and ``set_output_delay``, and the file's header names
the register with its arrival at ss. For example, the 5.3 ns input budget of
tx_in means that data launched by a chip register clocked in balance with
the block's registers must be valid at the tx_in pins within 5.3 ns of that
edge, and ``-min 0.0`` means it must not change before the edge. The
reference registers chosen at ss on the base and ECO layouts of release
1.2 (run 070) are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Base revision
     - ECO revision
   * - core_clk
     - ``g_tap2.u_tap2.u_update.project_i[6]$_DFF_PP0_/CLK`` (3.522 ns)
     - ``u_aligner.history[49][28]$_DFF_PP0_/CLK`` (3.527 ns)
   * - obs_clk
     - ``u_aligner.u_fifo.wr_gray[3]$_DFFE_PP0P_/CLK`` (0.800 ns)
     - the same
   * - reg_clk
     - ``u_regs.u_front.held_we$_DFFE_PP_/CLK`` (0.767 ns)
     - the same

The block's own SDC picks the register again in every session, from that
session's parasitics, so it can choose another register than the hand-off
SDC. This was measured on release 1.1's layout and not again for release
1.2. With sign-off's own extraction of run 062's base
layout at ss it chose ``u_tap1.u_engine.product_qq[24]`` for core_clk
(3.218 ns), ``u_aligner.u_fifo.memory[14][0]`` for obs_clk and
``u_regs.u_front.reg_rdata[17]`` for reg_clk (one OpenSTA run of
``flow/write_handoff_sdc.tcl`` on that SPEF), and at the ff corner it can
choose another register too. On the base layout at ff with the min
extraction, the hand-off SDC's worst port slacks (ports and clock pairs)
differed from the block SDC's by 5.1 ps at most on reg_clk ports, 1.0 ps
on obs_clk ports, 4.5 ps on the others and 5.0 ps on the clock pairs
(functional mode, one OpenSTA
run of ``flow/port_slacks.tcl`` for each SDC on run 062's base views;
release 1.0's views differed by up to 29.1 ps on core_clk ports).
At ss with the max extraction, where the hand-off SDC was resolved, they are
equal.

A reference pin lies inside the block, so the hand-off SDC serves timing of
the block's netlist with its SPEF, alone or flat under the chip with the
instance path put in front. With the timing models the chip times its ports
against the models' own setup and hold checks, which take the place of the
budgets.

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

Each reset must be held low for at least 200 ns, the specification's
minimum, with all three clocks running. The slowest response to a reset is
the register front end ending a transfer after a core reset. The core's
alive level falls at once and stays low until init ends. The front end needs
up to one reg_clk period until its first synchronizer edge, one more until
the second, and one for its acknowledge register, 120 ns in all. The minimum
leaves two reg_clk periods beyond that. A clock that is stopped
during a reset delays these responses until it runs again.

The resets may be asserted and released in any order. After core_rst_n is
released the block writes the reset content of all nine tables, which takes
256 core_clk cycles plus the synchronizer (about 3.5 us). tx_in_ready stays
low and the register port holds its acknowledge until then.

In functional mode the reset pins need no timing relation to any clock. The
block bounds only its own wire from each pin to the synchronizers, at 12 ns.
In scan shift test_mode passes each reset straight to the flops of its
domain, so the chip must time the reset pins as inputs on their clocks with
the scan budget (40% of the 50 ns period) and hold them released while
shifting.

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

The block's supply pins, VDD and VSS, are the ends of its met5 straps. Each
net has 34 horizontal straps, 3.2 um wide at a 54.4 um pitch, VSS from
y = 36.48 um and VDD from y = 63.68 um, so the two nets alternate every
27.2 um. Every strap ends in a pin 5 um long on the west edge and another
on the east edge, 68 feed points per net. The chip must connect to all of
them, because the block's static IR-drop figure was taken with a source at
each. Each SRAM draws its own supply from the met4 ring that the met5
straps cross.

With every strap end as an ideal source and each SRAM at 5 mW, run 070's
sign-off read a drop of 0.41% of VDD on VDD and 0.39% on VSS, about an
eighth of the specification's 3% per rail. Drops at the two levels add, so
the chip's grid from its bumps to the strap ends may drop at most 2.59% on
VDD and 2.61% on VSS if the total is held to 3%. A chip that feeds fewer
strap ends, one edge only for example, raises the block's own drop. That
case has not been analysed.

Keep-outs and pin map
---------------------

The LEF abstract obstructs nwell, pwell, li1 and met1 to met5 over the
whole outline (2,801.40 x 1,876.80 um), so the chip routes no wire across
the block on any layer. Its signal wires end on the pins at the edges, and
its grid joins the met5 strap ends. Signal pins are 0.8 x 0.3 um on met3
(west and east) and 0.14 x 0.485 um on met2 (south and north). The table
gives where each group sits along its edge (pin centres, in um from the
south-west corner, y on the west and east edges and x on the south and
north edges). Both revisions have the same pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - tx_in_i, tx_in_q, tx_in_valid, tx_in_ready
     - west
     - met3
     - 69.70 to 551.14
   * - core_clk
     - west
     - met3
     - 764.66
   * - scan_en
     - west
     - met3
     - 1,031.22
   * - reg_clk, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - west
     - met3
     - 1,296.42 to 1,848.58
   * - obs_clk, obs_valid, obs_i, obs_q
     - west
     - met3
     - 1,713.94 to 1,870.34
   * - test_mode, reg_rst_n, core_rst_n, obs_rst_n
     - west
     - met3
     - 1,860.82 to 1,868.98
   * - scan_in[7:0], scan_out[7:0]
     - west
     - met3
     - 46.58 to 1,871.70, among the groups above
   * - tx_out_i, tx_out_q, tx_out_ready, tx_out_valid
     - east
     - met3
     - 11.22 to 50.66
   * - ul_in_*
     - south
     - met2
     - 1,679.23 to 2,139.23
   * - ul_out_*
     - north
     - met2
     - 1,691.19 to 2,152.11
   * - VDD, VSS
     - west and east
     - met5
     - 36.48 to 1,862.08, one strap every 27.2 um

East of the tap 0 column, the strip that holds the output buffer beside the
tx_out pins is 128.3 um wide. Exact pin shapes are in the LEF.

Instances for the floorplan
---------------------------

The chip's scripts and the block's own floorplan find objects by instance
name. The taps are ``u_tap0`` and ``u_tap1`` at the top and ``g_tap2.u_tap2``
inside the generate block that NUM_TAPS enables, each with ``u_live``,
``u_shadow`` and ``u_count`` around one ``u_macro``. The uplink registers
are ``u_uplink.stage_south_*`` and ``u_uplink.stage_north_*``.

NUM_TAPS is 3 in the delivered block. A build with NUM_TAPS = 2 has no tap
2. TABLE_SELECT taps 2 and 3 then reach tap 1, SLOPE2 is a read/write
register that nothing loads or uses, and a pair is still limited to p at
most 61. Only the three-tap build is laid out and signed off.

Hand-off views
--------------

``make views`` writes the views of each revision into its own folder,
build/views/base and build/views/eco:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - marshwort_dpd.gds
     - final layout with fill, pin shapes on datatypes 16 and 20
   * - marshwort_dpd.lef
     - abstract with outline, pins and obstructions
   * - marshwort_dpd.v
     - final netlist without fill and tap cells (antenna diodes kept)
   * - marshwort_dpd.pg.v
     - the same netlist with VDD and VSS connected, for LVS at the chip
   * - marshwort_dpd_max.spef, _typ.spef, _min.spef
     - routed layout extracted with the kit's max, nominal and min rules
   * - marshwort_dpd_ss_100C_1v60.lib
     - timing model at ss 1.60 V 100 C, with the max extraction
   * - marshwort_dpd_tt_025C_1v80.lib
     - timing model at tt 1.80 V 25 C, with the nominal extraction
   * - marshwort_dpd_ff_n40C_1v95.lib
     - timing model at ff 1.95 V -40 C, with the min extraction
   * - marshwort_dpd_func.sdc, marshwort_dpd_shift.sdc
     - hand-off SDC of the functional and the scan shift mode

The work folder beside them holds the logs and check tables and is not
part of the hand-off.

The flow extracts the routed stage with the kit's max and min rules only.
For the tt model the views step extracts the same stage with the kit's
nominal rules, in the same way (``flow/extract_typical.tcl``). Done with the
max rules once on run 045's base layout, that extraction gave every net the
same total capacitance as the flow's max SPEF, apart from the last digit on
three nets. It differed on 12,144 of the 4.9 million lines, in 1,464 nets.
In 218 of them the wire was cut into different pieces, which moved one
net's total resistance by 1.1% and every other's by 0.34% at most, and in
the rest the coupling capacitance was shared differently between the nodes.
The flow's own final SPEF, which the platform's extraction rules make with
less capacitance on long nets, is not handed off.

Each timing model is written in a session of its own with only that
corner's libraries and parasitics loaded (``flow/write_views.tcl``), because
a session with several corners loaded gives the fast model the slow delays
and would hide hold misses at the chip. The models are written from a copy
of the block's SDC without its set_driving_cell line, since the chip brings
its own drivers, and they describe functional mode only (scan_en held low).
The SRAM has a typical view only, so every model is built on the SRAM's
typical timing, and its figures around the SRAMs are estimates.

The block's SDC cannot be read outside this project, because it sources a
file from the sign-off command's installation and forms its port budgets
with that file's procedures. ``flow/write_handoff_sdc.tcl`` therefore reads
it in an OpenSTA session on the handed-off netlist at ss with the max
extraction, with the tree marked as built, records every constraint as that
session resolves it, and writes it out in plain SDC with the block SDC's
comments, so that each exception keeps its reason. Port delays become
numbers on their clocks with the reference register named.
``flow/port_slacks.tcl`` then times both SDCs in OpenSTA at ss with the max
extraction, and ``flow/compare_port_slacks.py`` compares the worst setup and
hold slack of each port bus (36 buses) and of each pair of launching and
capturing clocks (9 pairs, which brings in the crossing exceptions). It
fails on any difference, on a missing row, and on any line that reading the
hand-off SDC printed. The LEFs of the two revisions are compared by
``flow/compare_lef.py``, which fails on any difference in pins, outline or
obstructions.

In release 1.2's release run (run 070) the views step wrote both
revisions' views from that run's layouts. Both hand-off SDCs of each
revision gave the same slacks as the block SDC on all 36 buses and 9 clock
pairs at ss, and OpenSTA printed no warning while reading them. The two
LEFs matched in 314 pins, the outline and 8 obstruction shapes, because the
ECO step's repair keeps the port nets as the base layout has them.
The same step checks that each comparison fails on a doctored copy. With
tx_in_valid's pin moved to met2 the LEF comparison failed on that pin, and
with the tx_in input budget raised from 5.3 to 5.4 ns the slack comparison
failed on tx_in_i, tx_in_q, tx_in_valid and tx_out_ready, 0.1 ns each. No
chip-level timing, LVS or IR-drop analysis has been run against these
views.

Choosing a revision
-------------------

The two revisions have the same LEF, the same macros and the same clock
tree cells, so the chip's floorplan, pins, grid and clock tree serve either.
The base revision is the frozen design. The ECO revision adds THRESHOLD in
UPDATE_CONTROL (see the ECO notes). Its reset value 0 turns the check off,
so the ECO revision behaves as the base revision until software writes the
field. The ECO revision is the one to take once the radio customer has
approved the change after PA characterization, and the base revision
otherwise. The base revision's sign-off in run 070 gave a setup slack of
+1.360 ns at ss and a hold slack of +0.119 ns at ff. The sign-off figures of
the ECO revision are in the table of targets and results in the README and
in the release notes.

Take all the views of one revision from its own folder. The netlists,
parasitics and models differ between the revisions, and so do the hand-off
SDCs, whose core_clk budgets count from different registers.
