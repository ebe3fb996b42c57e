Transmit path
=============

The transmit path takes one 12-bit I/Q sample per core_clk cycle at tx_in,
forms its bin, multiplies it in each of the three taps by a gain from that
tap's live table, adds the three products and rounds the sum onto tx_out. It
never stalls inside. Flow control is done with credits: the input stage
accepts a sample only when the output buffer is sure to have room for it, so
a stall at tx_out backs up into the buffer and then into tx_in_ready, never
into the pipeline.

The path consists of five units. The input stage and the index unit sit on
the west side, by the tx_in pins, each tap engine beside its live table, and
the output buffer on the east side, by the tx_out pins. The reference queue
also sits on the west side and hands the aligner every sample that has left
tx_out. (Where the placer put each unit in release 1.1 is in the
implementation notes.)

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Content
   * - dpd_input_stage
     - u_input
     - tx_in boundary registers, credit count, tx_in_ready
   * - dpd_index
     - u_index
     - sample register and bin, broadcast to the taps and the queue
   * - dpd_tap_engine
     - u_tap0, u_tap1, u_tap2 (u_engine)
     - live table read, write bypass, complex multiply, partial sum
   * - dpd_output_buffer
     - u_output
     - rounding, tx_out register, skid FIFO, pop return
   * - dpd_reference_queue
     - u_refq
     - accepted samples, released one per pop

Pipeline
--------

Edges are counted from the edge E0 at which tx_in_valid and tx_in_ready are
both high. A sample that meets no output stall is on tx_out from the cycle
after E7, so the latency is 7 cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Unit
   * - E0
     - tx_in boundary registers (in_valid, in_i, in_q)
     - input stage
   * - E1
     - smp_valid, smp_i, smp_q, smp_bin
     - index
   * - E2
     - live macro captures smp_bin on port 1, sample and bypass registers
     - tap engine
   * - E3
     - gain register, with the bypass applied
     - tap engine
   * - E4
     - four real products
     - tap engine
   * - E5
     - partial sum (psum_i, psum_q) and psum_valid
     - tap engine
   * - E6
     - rounded and saturated sample
     - output buffer
   * - E7
     - tx_out register, or the FIFO when the register is busy
     - output buffer

Every tx_in port goes straight into a flip-flop. The accept is therefore
only known one cycle later, as in_valid, which is the registered tx_in_valid
ANDed with a registered copy of tx_in_ready. tx_out_ready is the one port
with logic behind it. It drives the output register's load enable, the FIFO
read and the first pop register directly, because a registered ready would
lose or repeat one sample at every edge where a stall starts or ends.

The wire from the index unit to tap 0 is budgeted inside E1 to E2. Since
run 062 the index unit's bin registers sit in the south band under tap 2
(x = 670 to 695 um), and tap 0's live address pins lie 1.9 to 2.4 mm from
them by Manhattan distance (2.3 to 2.7 mm on the earlier floorplan, with the
registers at x = 385 um); the plan's earlier figure of 1.5 mm was short of
both. The address for the live table leaves u_index's E1 register and goes
to the macro's addr1 pins with no logic in between, only repeaters: in run
061's views at ss the worst of these paths, from ``u_index.smp_bin[7]``
through ten inverters to tap 0's ``addr1[7]``, has 8.45 ns of slack
(7.72 ns on the earlier floorplan, in run 055's views).

Bin
---

The bin is defined in the specification. The index unit forms each operand's
ones'-complement magnitude (an XOR with the sign, with no carry chain),
keeps its top eight bits and squares them. Dropping the three low bits is the
down-sampling of "Partially-Precise Computing Paradigm for Efficient Hardware
Implementation of Application-Specific Embedded Systems", Section II.B.1: the
dropped bits are known to be zero, which removes the lower partial-product
rows of the squarer. Only bits 16 to 8 of the sum are kept, and bit 16 sets
the bin to 255.

``tests/bin_error.py`` compares the defined bin with the exact ``min(255, (x_I^2 + x_Q^2) >> 14)``
over all 2^24 input pairs. The defined bin is
never above the exact one.

.. list-table::
   :header-rows: 1

   * - exact minus defined
     - pairs
   * - 0
     - 7,732,309
   * - 1
     - 7,161,994
   * - 2
     - 1,836,728
   * - 3
     - 46,185

The worst error is therefore 3 bins, and it also occurs below the saturated
bin. For example x = (-1136, -960) gives an exact bin of 135, while the
magnitudes 1135 and 959 keep 141 and 119, and (141^2 + 119^2) >> 8 = 132.

Tap engine
----------

The taps use the transposed form. Each tap multiplies the current sample by
the gain that its own table holds for the current bin, and adds the partial
sum of the tap before it::

    psum_2[n] = x[n] G_2[b[n]]
    psum_1[n] = x[n] G_1[b[n]] + psum_2[n-1]
    psum_0[n] = x[n] G_0[b[n]] + psum_1[n-1]
              = P_0[n] + P_1[n] + P_2[n]

The partial-sum register of each tap is thus the sample delay, and the
sample and bin do not have to be carried from tap to tap. The partial sums
load only when a valid sample reaches E5. A bubble in tx_in_valid passes
through the pipeline with its valid bit low and leaves every partial sum as
it was, so the taps count samples and not cycles. For example, with samples
Z, A, a gap and B, psum_1 still holds A G_1 + Z G_2 when B arrives, and y for
B is B G_0 + A G_1 + Z G_2. A core reset clears the partial sums, which makes
x[n-1] and x[n-2] zero for the first two samples.

The live read is enabled by smp_valid with smp_bin as the address, and the
macro captures both at E2. The read data arrives after the falling edge and
is registered at E3. When the tap's port-0 owner writes the same address at
the E2 edge (live_wr_en with live_wr_addr equal to smp_bin), the macro's read
data is undefined. The engine then keeps the write data at E2 and loads it
into the gain register at E3 in place of the read data. A write at E1 or
earlier has reached the array before the read and needs no bypass. Only bits
13 to 0 and 29 to 16 of a table word are used, because bits 15 and 14 (and
31 and 30) repeat the gain's sign.

The complex multiply takes two stages. E4 registers the four real products
x_I G_I, x_Q G_Q, x_I G_Q and x_Q G_I, each 12 by 14 bits into 26 bits. E5
forms ``psum_in + x_I G_I - x_Q G_Q`` and ``psum_in + x_I G_Q + x_Q G_I``.

The partial sums are 29 bits wide. One full-scale complex product lies within
plus or minus 2048 x 8191 + 2048 x 8192 = 33,552,384, which is below 2^25. The
sum of three is below 3 x 2^25 < 2^27, so 28 bits hold it and the 29th bit is
spare. Rounding and saturation happen only once, at E6.

Output buffer and credits
-------------------------

At E6 the output buffer rounds tap 0's partial sum to
``sat_14((psum + 2048) >>> 12)``. At E7 the rounded sample goes into the tx_out
register if that register is free (empty, or taken at this edge) and the FIFO
is empty. Otherwise it goes into the FIFO, and the tx_out register reloads
from the FIFO head whenever it is free. A sample is popped at the edge where
tx_out_valid and tx_out_ready are both high. The pop is registered in
pop_sent and again in pop_return, which is the pulse that reaches the input
stage and the reference queue on the west side.

The input stage counts used credits. An accept adds one when it shows up as
in_valid, and a pop_return takes one away. Because the accept at an edge is
only seen one edge later, a high tx_in_ready holds a credit of its own, and
the next tx_in_ready is::

    used_next = used + in_valid - pop_return
    ready     = init_done and (used_next + tx_in_ready < CREDITS)

Credit depth
~~~~~~~~~~~~

The following timeline follows sample A, accepted at edge A, with
tx_out_ready high throughout.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - A-1
     - tx_in_ready is set high, holding a credit for A
   * - A
     - A is accepted into the boundary registers
   * - A+1
     - in_valid of A is counted in used
   * - A+2 to A+6
     - A passes the macro, gain, product, partial-sum and rounding registers
   * - A+7
     - A is loaded into the tx_out register
   * - A+8
     - the receiver takes A, and pop_sent is set
   * - A+9
     - pop_return is set
   * - A+10
     - used drops by one, and tx_in_ready for A+11 is set with A's credit
   * - A+11
     - a new sample is accepted with A's credit

A's credit is busy at every accept from A to A+10, which is 11 edges. One
sample per cycle therefore needs 11 credits::

    CREDITS = L + 1 + 2 + 1 = 11

where L = 7 is the latency to the tx_out register, 1 is the cycle in which
the sample waits on tx_out for the receiver, 2 are pop_sent and pop_return,
and the last 1 is the registered tx_in_ready. With 10 credits the block
accepts only 10 samples in every 11 cycles (909 per thousand).

With tx_out_ready low for a long time, every sample that holds a credit ends
up in the output buffer. The tx_out register holds one of them, so the FIFO
needs CREDITS - 1 = 10 entries, which is the L + 3 of the specification.
After such a stall the buffer is full, with 11 samples, and the FIFO never
overflows. A stall of k cycles adds k to the latency of the samples that
already hold credits. Their credits come back k cycles late, so tx_in_ready
is low for k cycles, and the samples accepted after that gap have a latency
of 7 again. For example, when tx_out_ready is low for 3 cycles in a full
stream, the next ten samples appear 10 cycles after their accept, tx_out
then carries a sample in every cycle, and the eleventh sample after the
stall is back at 7.

The FIFO writes every rounded sample into the slot at its tail, and keeps it
only when the sample is not loaded straight into tx_out. That slot is free
whenever a sample arrives, because the credits keep the buffer below 11
samples before that sample. This keeps tx_out_ready off the write enables of
the 280 storage flip-flops.

Reference queue
---------------

The reference queue takes x and bin of every valid sample from the E1
register, writing them at E2, and releases the oldest one, with a ref_valid
pulse, at the edge after each pop_return. A sample popped at edge P is therefore released at edge P+2, in
order, so the aligner's reference history advances with the samples that
have left tx_out and not with those accepted. A sample stays in the queue
from E2 until two edges after its pop, which is within the time it holds its
credit, so the queue needs 11 entries and no full or empty flag.

Reset
-----

A core reset clears tx_in_ready, in_valid, the valid bits of every stage,
the partial sums, the FIFO and queue pointers, tx_out_valid and both pop
registers. tx_in_ready stays low until init_done. Data registers carry no
reset, because a valid bit qualifies each of them. Samples in flight at the
reset are lost, and their pops are never returned, which is consistent
because the credit count starts again from zero.

Signals between the units
-------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Registered at
   * - in_valid, in_i, in_q
     - u_input
     - u_index
     - E0
   * - smp_valid, smp_i, smp_q, smp_bin
     - u_index
     - every tap engine, u_refq
     - E1
   * - live_rd_en, live_rd_addr
     - tap engine
     - live table port 1
     - E1 (passed through)
   * - live_wr_en, live_wr_addr, live_wr_data
     - tap port-0 owner
     - tap engine
     - as issued to the macro
   * - psum_valid, psum_i, psum_q
     - tap 2 to tap 1, tap 1 to tap 0, tap 0 to u_output
     - next tap or u_output
     - E5
   * - pop_return
     - u_output
     - u_input, u_refq
     - P+1 for a pop at P
   * - ref_valid, ref_i, ref_q, ref_bin
     - u_refq
     - feedback aligner
     - P+2 for a pop at P

Timing estimate
---------------

The stages were estimated at ss_100C_1v60 with the 13.333 ns clock and 0.4 ns
of setup uncertainty, before any layout of the block. Each unit was
synthesized alone, then placed alone with buffering and sizing for the
placed wires. The port delays stand in for the rest of the block:

* smp_* arrive 2.1 ns after the clock (0.6 ns clock to output and 1.5 ns of
  wire from the west side to tap 0; the wire is longer than the plan's
  1.5 mm, see E1 to E2 above).
* The live read data arrives at 8.0 ns (the falling edge, about 1.0 ns of
  macro delay and 0.3 ns of wire). The macro has a typical view only, so its
  typical delay of at most 0.48 ns is doubled.
* addr1 needs 0.2 ns of setup (0.103 ns typical, doubled).
* psum_in arrives at 1.2 ns from the neighbouring tap, and live_wr_* at
  1.0 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack, project synthesis (ns)
     - Slack, Yosys and ABC with a Kogge-Stone adder (ns)
   * - E2 sample and bypass compare
     - 9.27
     - 9.34
   * - E2 macro address (addr1 setup)
     - 10.36
     - 10.57
   * - E3 gain register
     - 4.25
     - 4.02
   * - E4 products
     - 0.90
     - 0.18
   * - E5 partial sum
     - 0.39
     - 0.62

The synthesis trades spare time for area, so its small slacks on E4 and E5
do not mark a limit. Asked for speed, it builds the same engine with E4 and
E5 at 5.1 and 5.5 ns of arrival (7.5 and 7.2 ns of slack, without wires).
Yosys with ABC and its default ripple adders, with no buffering, misses E4 by
4.1 ns and E5 by 2.6 ns, so that mapping must not be used for the taps.

The other units were checked on a plain mapping without layout. The
tx_out_ready path, from its 5.3 ns input delay to the last register it
loads, has 4.5 ns of slack. The bin (E0 to E1) has 0.9 ns with ripple
adders, and the credit count has 7.1 ns with pop_return arriving at 3.1 ns
after 2.5 mm of wire. All of these figures are estimates. The SRAM figures
rest on a scaled typical view.
