Update engine and loop
======================

Every tap has its own update engine (``dpd_update_engine``, instance
``u_update`` in each ``u_tapK``). For every error that arrives while
adaptation runs, it projects the error onto the tap's sample, scales it by the
tap's slope and adds it to the shadow gain of the sample's bin, with a step
that shrinks as the bin's count grows. The shadow and count tables are read on
port 1 and written on port 0, one update per cycle, so an update often reads a
bin whose last one or two updates have not reached the SRAM yet. The
read-modify-write loop (``u_loop``) forwards those values. The engine also
reads the live gain of the bin on live port 0 and sums the secant terms.

Pipeline
--------

Edges are counted from the edge A at which upd_valid and adapt_run are both
high. The engine never stalls, so every update takes exactly these edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers
     - Work in the cycle that follows
   * - A
     - accept (bin, e, r_k, slope, SHIFT_BASE)
     - q = sat_12((e * conj(r_k)) >>> 11)
   * - A+1
     - projection
     - product s * q (29 bits)
   * - A+2
     - step product
     - read addresses on the SRAM pins, base shift and step flags
   * - A+3
     - SRAMs capture the reads, loop wait stage
     - forward compares for the next cycle
   * - A+4
     - registered read data, forward selects
     - loop: new gain and count, write data on din0
   * - A+5
     - SRAMs capture the writes, write history, secant differences dG and dq
     - secant products
   * - A+6
     - secant products
     - sums
   * - A+7
     - NUM, DEN
     -

The update rule and the secant sums are those of the specification (Update
and Secant slope). The count word keeps the new q as the bin's previous
error, so the write of count port 0 carries count' and prev' together.

Forwarding
----------

A write captured at edge E is seen by a read captured at E+1. An update
accepted one cycle after another of the same bin reads at A+4, before the
first one's write at A+5 has landed, and needs its value from distance 1. An
update accepted two cycles after reads at A+5, at the same edge as the write.
The SRAM then returns undefined data (the simulation model returns the word
inverted), and the value comes from distance 2. From three cycles on, the
SRAM holds the value.

The loop keeps the last two writes (bin, gain, count, previous error, valid)
as a history. Distance 1 wins over distance 2. The match uses the write enable
as well as the bin, so a suppressed write is never forwarded and the SRAM or
the older entry supplies the value.

Example: bin 42 holds G = (1000, -200) with count 5, and SHIFT_BASE is 8.
Three updates of bin 42 are accepted at edges 10, 11 and 13, with step
products (20480, -4096), (10240, 2048) and (-8192, 0).

.. list-table::
   :header-rows: 1

   * - Update
     - Read
     - Loop cycle
     - Source
     - Count, shift
     - New gain, count
     - Write
   * - U1 (edge 10)
     - 13
     - 14 to 15
     - SRAM
     - 5, 8 + 2
     - (1020, -204), 6
     - 15
   * - U2 (edge 11)
     - 14
     - 15 to 16
     - distance 1 (U1)
     - 6, 8 + 2
     - (1030, -202), 7
     - 16
   * - U3 (edge 13)
     - 16
     - 17 to 18
     - distance 2 (U2)
     - 7, 8 + 2
     - (1022, -202), 8
     - 18

U3's read and U2's write of bin 42 are both captured at edge 16, so U3's read
data is discarded. The forward selects in each row are decided one cycle
before the loop cycle, from the bin in the wait stage and the bins of the
write being prepared and of the last write.

Pause and hand-over
-------------------

When adapt_run falls, the engine accepts no new update and finishes those in
flight. adapt_idle is high when no update is between the accept register and
the loop's write, that is from the cycle after the last write has been
captured. The tap hands port 0 to another writer only while adapt_run is low
and adapt_idle is high, and in exactly that state the engine clears the
write history, so a value that the other writer replaces is never forwarded.
History entries also age out by themselves two cycles after their write.

The engine runs on its own gated clock (``dpd_clock_gate``, scan_en on the
test enable). The clock runs while an update is accepted or in flight, while
the history holds an entry, while secant terms are on their way to the sums,
and at secant_clear. A clear therefore always acts, and the history is
cleared before the clock stops.

secant_clear loads the sums at its edge with the term that lands there, or
with zero, so every update's term is counted in exactly one block. The 40-bit
sums wrap on overflow.

Restructuring
-------------

The frozen reference loop, ``dpd_update_loop_ref``, does everything in the
loop cycle: compare the bin with both history entries, select the source,
find the count's highest bit, shift the 29-bit product by SHIFT_BASE plus
that bit, add it to the gain at 30 bits and saturate from the 17 upper bits.
``dpd_update_loop`` has the same ports and the same cycle behaviour and moves
what it can out of the loop cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - Reference
     - Restructured
   * - forward compare
     - in the loop cycle
     - in the wait cycle, registered as forward_match_1 and forward_match_2
   * - base shift
     - in the loop cycle, together with the count shift
     - before the wait register
   * - count shift
     - 23-way shift of 29 bits
     - choice of 8 windows of 14 bits by a one-hot highest bit
   * - distance-2 sum
     - in the loop cycle
     - finished a cycle early from the last write and registered
   * - distance-1 sum
     - in the loop cycle
     - step chosen a cycle early from count_next, so only a 14-bit add remains
   * - saturation
     - compare of the sum's upper bits
     - carry of a 14-bit add and three step flags made before the loop

The saturation works as follows. With the step d split as d_hi * 16384 + d_lo
(d_lo unsigned, 14 bits), the loop forms u = (G + 8192) + d_lo, a 14-bit add
with its carry u[14]. The flags say whether d_hi is above 0, below -1 or
exactly -1, and are made for each of the 8 count shifts before the loop. The
new gain is the maximum when d_hi is above 0 or when d_hi is 0 and u[14] is
set, the minimum when d_hi is below -1 or when d_hi is -1 and u[14] is clear,
and otherwise u[13:0] with bit 13 inverted.

The write enable (loop_write_enable), the forward selects (forward_match_1,
forward_match_2) and the count update (count_next) are separate signals. The
distance-1 compare for the next cycle already includes loop_write_enable.

Equivalence proof
-----------------

``make loop-proof`` proves the restructured loop sequentially equivalent to
the reference: from a reset, for every input sequence, all outputs are equal
in every cycle, including the write data when no write is enabled. Yosys
elaborates both designs (``proof/reference.ys``, ``proof/candidate.ys``). The
reference stays as word-level cells, and the restructured loop is lowered to
Yosys's gate cells, which is the form the equivalence checker takes for its
candidate. The equivalence checker then proves the pair with free register
correspondence, starting from one reset cycle. Its tool commands are in
``tools/proof.mk``.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Result
     - Time
   * - ``rtl/dpd_update_loop.sv``
     - equivalent, certificate accepted by the checker
     - 46 s
   * - a copy without the history clear in the distance-2 compare
     - not equivalent, first difference on count_wr_data[0]
     - 3 s

The first run of the proof found a real fault. The step flags were computed
from a shift inside an unsigned comparison, which did not extend the sign, so
the step's upper bits never read as -1. The flags are now shifted into their
own signed variables first.

Timing
------

The loop path runs from the registered read data or a history register to the
din0 pins of the shadow and count SRAMs. We synthesized the engine alone with
the project's synthesis script at ss_100C_1v60 and a 13.333 ns clock, and
timed the netlist with OpenSTA using 0.4 ns of setup uncertainty and a 5%
derate. The din0 setup (0.103 ns times 1.1), the port-0 select in the tap and
the wire to the SRAM are modelled as a 1.5 ns output delay (0.5 ns, 0.4 ns
and 0.6 ns). SRAM read data is taken as arriving 7.7 ns after the rising
edge. Wires are estimated by fan-out alone, and the SRAM's timing comes from
its typical-only view, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Loop to din0
     - Worst path of the engine
     - Cells
   * - engine, restructured loop, 13.333 ns
     - +2.93 ns (from hist1_gain, arrival 8.51 ns)
     - +1.25 ns (forward select to the secant difference)
     - 8,528
   * - engine, reference loop, 13.333 ns
     - +3.16 ns
     - +1.25 ns
     - 8,314
   * - loop alone, restructured, synthesized for 6 ns
     - +7.35 ns (arrival 4.08 ns)
     -
     - 2,687
   * - loop alone, reference, synthesized for 6 ns
     - +5.23 ns (arrival 6.20 ns)
     -
     - 1,498

At the target clock the synthesis trades spare time for area, so the first
two rows show what it left, not what the loop needs. The runs at 6 ns show
the shortest loop each form reaches: the restructured loop is 2.1 ns faster,
for about 1,200 more cells when synthesized for speed and about 200 more at
the target clock. The slack left is for the wires across the loop channel.
The placed timing of the loop is part of the layout runs.

Unit testbench
--------------

``tests/update_engine_tb.sv`` runs the engine with three table SRAMs (the
project's SRAM model) and a host writer on port 0, as in the tap. A model of
the update rule is applied at every accepted update, and every write, the
secant sums in every cycle and the final contents of both tables are checked
against it. Bins are drawn mostly from 42, 43 and 7, so forwards at both
distances and same-edge collisions are frequent. Adaptation pauses at random
while the host writes the bin that is then updated first, secant_clear and
scan_en toggle at random, and one reset falls in the middle of the traffic.
The bench fails unless distance-1 and distance-2 forwards, collisions,
saturation, an update right after a host write and a stopped clock have all
occurred.

It runs under Verilator in under a second after an 11 s build, with the
kit's cell models for the clock gate::

    verilator --binary --timing -DFUNCTIONAL -DUNIT_DELAY= --top-module update_engine_tb \
      tests/update_engine_tb.sv rtl/dpd_update_engine.sv rtl/dpd_update_loop.sv \
      rtl/dpd_clock_gate.sv rtl/dpd_sram_256x32.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
      $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
      $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
    obj_dir/Vupdate_engine_tb +seed=1

.. list-table::
   :header-rows: 1

   * - Run (seed 7)
     - Result
   * - restructured loop
     - pass, 28,610 updates, 8,669 distance-1 and 4,824 distance-2 forwards, 8,469 collisions
   * - reference loop in the engine
     - pass, same figures
   * - restructured loop without the distance-2 forward
     - fail at cycle 785, count word of bin 43 differs

Seeds 1 to 5, 11 and 12 pass as well. With seed 3, line coverage reaches
every line of the engine and the loop. The same bench also passes in the
simulator in four states (seed 1, with the same cell models), where the
collided read data is unknown and must not reach a write.

Timing after placement is not checked here.
