Marshwort-DPD specification
===========================

Marshwort-DPD predistorts one transmit chain of a two-transmitter private-LTE
small cell with a memory-tap lookup table. Each 12-bit I/Q input sample
selects a bin from its squared amplitude, three taps multiply the current
sample and the two before it by complex gains read from per-tap tables, and
the sum is rounded to a 14-bit I/Q output sample. A feedback path compares
the power amplifier's observed output with the transmitted samples and adapts
the tables. The block runs at 75 MHz on sky130hd and carries carriers of up
to 15 MHz.

This document is the block's plan: function, formats, clocks and resets,
floorplan and budgets. The register map and the behaviour seen at the ports
are in the interface document, and the implementation flow in the
implementation notes.

Number formats
--------------

All values are two's complement unless marked unsigned. A complex value is a
pair (I, Q) of equal width. ``sat_n(v)`` clamps v to the range of an n-bit
signed number, ``v >>> k`` is an arithmetic shift right (rounding toward
minus infinity), and ``conj`` negates Q.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Note
   * - input sample x
     - 12-bit I and Q, integer
     - full scale 2047
   * - output sample y
     - 14-bit I and Q, integer
     - unity gain keeps the input's scale
   * - table gain G
     - 14-bit I and Q, 2.12 (4096 is 1.0)
     - stored sign-extended to 16 bits, I in bits 15:0, Q in bits 31:16
   * - slope s, gain-phase correction c
     - 16-bit I and Q, 4.12 (4096 is 1.0)
     -
   * - error e, projected error q
     - 12-bit I and Q, integer
     -
   * - bin b
     - 8-bit unsigned
     -

Transmit path
-------------

Bin
~~~

The bin follows the squared amplitude of the sample. The squarer drops the
three low bits of each operand's magnitude, so only the top bits of the
square are formed (down-sampling in "Partially-Precise Computing Paradigm for
Efficient Hardware Implementation of Application-Specific Embedded Systems",
Section II.B.1). The bin is defined exactly as the hardware computes it::

    m_I = (x_I < 0) ? ~x_I : x_I          11-bit ones'-complement magnitude
    a_I = m_I >> 3                          8 bits, likewise a_Q
    s   = a_I * a_I + a_Q * a_Q             17 bits
    b   = min(255, s >> 8)

The exact bin would be ``min(255, (x_I^2 + x_Q^2) >> 14)``. The defined bin
never exceeds it and is at most 3 below it, over all 2^24 inputs (for example
x = (-1760, -312) gives 192 against 195).

Output
~~~~~~

Tap k (0, 1, 2) multiplies the sample k positions back in the stream by the
gain that its own live table holds for that sample's bin::

    P_k[n] = x[n-k] * G_k[b[n-k]]           complex, full precision
    y[n]   = sat_14((P_0[n] + P_1[n] + P_2[n] + 2048) >>> 12)

"Position in the stream" counts accepted samples, not cycles, so gaps in
tx_in_valid never change which samples are combined. After a core reset the
delayed samples x[n-1] and x[n-2] are zero. The gain used is the live
table's word at the time the sample's bin is read, with a same-cycle port-0
write to that word already applied.

Latency and flow control
~~~~~~~~~~~~~~~~~~~~~~~~

The transmit pipeline has a fixed latency of 7 cycles: a sample accepted on
core_clk edge E0 appears on tx_out from the cycle after edge E7, when it
meets no output stall. A stall of k cycles ahead of it adds k. Both streams
use the usual valid/ready rule: a transfer happens on a rising edge of
core_clk at which valid and ready are both high, and a sample offered with
valid high stays unchanged until it is taken.

tx_in_ready is high only when the output buffer has room for every sample
that could still arrive, so no sample is ever dropped and tx_in_ready never
depends on tx_out_ready in the same cycle. With tx_out_ready held high the
block accepts one sample every cycle without a gap. The output buffer holds
at least L + 3 = 10 samples: L for the pipeline, one for the registered
tx_in_ready, and one each for the two registers that carry a pop back to the
credit counter on the west side. Where the pop is taken (the buffer's read
into the output register, or the transfer on tx_out) adds one to that count.
The exact derivation is kept with the transmit path's notes.

Tables and adaptation
---------------------

Each tap has three 256-word tables, one SRAM each:

.. list-table::
   :header-rows: 1

   * - Table
     - Word
     - Reset content
   * - live
     - gain G, bits 15:0 I, 31:16 Q
     - tap 0: 4096 (1.0 + 0j), taps 1 and 2: 0
   * - shadow
     - gain G, as live
     - as live
   * - count
     - bits 7:0 count (unsigned, saturates at 255), 19:8 previous q I, 31:20 previous q Q
     - 0

The datapath reads the live tables only. Adaptation writes the shadow and
count tables, and a commit copies every shadow word into its live word.

Error
~~~~~

For every observation sample that the aligner pairs with a transmitted
sample r (see below), the error and its projection for tap k are::

    e   = sat_12(r - z)
    q_k = sat_12((e * conj(r_k)) >>> 11)

where z is the aligned observation and r_k the transmitted sample k
positions before r, with its bin b_k.

Update
~~~~~~

During a capture block the live tables stay fixed, and each tap moves the
shadow word of every bin it hits towards the live gain plus the mean of the
steps asked for in that block. For every error while adaptation runs::

    T      = sat_16((s_k * q_k + 2^(B-1)) >>> B)           B = max(1, SHIFT_BASE)
    n      = position of the highest set bit of count (0 when count is 0)
    R      = 2^(n-1) when n > 0, else 0
    G'     = sat_14(G + ((G_live + T - G + R) >>> n))      I and Q apart
    count' = min(255, count + 1)
    prev'  = q_k

G, count and prev are the values that the previous update of the same bin
left, even when that update was one or two samples earlier and its write has
not reached the SRAM yet. G_live is the live word of the bin, which no
writer changes while adaptation runs. The weight 2^-n roughly follows one
over the number of hits, and the rounding keeps the shadow word near the
mean rather than below it. Once the weight is 2^-n, the word stays within
about 2^(n-1) of the live gain plus the mean step (64 at counts of 128 or
more) rather than reaching it. For example, steps of +175 and -155 in turn
(mean +10) leave a fresh bin's word 3 above the live gain. This read-modify-write loop must take one
sample per cycle. Every reader of a gain word uses bits 13:0 (I) and 29:16
(Q) only.

Secant slope
~~~~~~~~~~~~

A commit copies the shadow word of every bin whose count is not zero into the
live table, writes the old live word into the shadow table, and clears the
count (prev is kept). Bins with count zero are left alone. At the first
update of a bin after a commit (count is zero), the shadow word therefore
holds the gain before the last step, and when that step is not zero the tap
sums::

    dG    = G_live - G                   the last committed step, 15-bit
    dq    = q_k - prev                   the change of error it caused, 13-bit
    NUM   = NUM + dG * conj(dq)          complex, saturating at 48 bits
    DEN   = DEN + |dq|^2                 saturating at 48 bits
    TERMS = TERMS + 1

At the end of the block the tap's slope becomes
``s_k = sat_16(-(NUM * 4096) / DEN)`` (division rounds toward zero, I and Q
apart) only when SECANT_EN is set, DEN is not zero, TERMS is at least 16 and
the new slope's I part is positive. Otherwise the slope is held, so a block
with too few or contradicting steps never turns the update around. Slopes
reset to 4096 and can be written by the host. A host that loads gains for a
warm start writes the same word to the live and the shadow table.

Feedback alignment
~~~~~~~~~~~~~~~~~~

Observation samples enter on obs_clk, pass a 16-entry asynchronous FIFO and
are read on core_clk, one per cycle while the FIFO is not empty. Each read
sample f[m] is interpolated with the one before and corrected in gain and
phase::

    fi = f[m] + (((f[m-1] - f[m]) * FRACTION) >>> 8)      13-bit
    z  = sat_12((fi * c + 2048) >>> 12)

The reference history holds the last 64 samples (x and bin) that left tx_out,
newest first. Observation samples are paired with transmitted samples by
count, not by time, so neither the FIFO's crossing latency nor output stalls
move the pairing. The aligner keeps the number of transmitted samples not yet
paired (outstanding). An observation sample that arrives while outstanding is
zero is discarded. Otherwise it is paired with the history entry at index
``outstanding - 1 + INTEGER``, and outstanding falls by one. The index and
outstanding are taken before the history push of the same cycle. A pair whose
index, or the index of tap 2's sample, falls outside the history is not used.
INTEGER is 0 to 61 and is 0 when every observation sample belongs to one
transmitted sample. The radio must therefore return exactly one observation
sample for every sample that leaves tx_out, with at most 62 in flight.
When outstanding reaches 64, or the FIFO overflows, the aligner sets the
sticky status bit PAIRING_LOST, clears outstanding and discards errors until
the next capture block starts. Both resets clear outstanding. After a reset of the
observation side alone, while transmitting, the samples in flight in the
radio's feedback loop are lost, so the pairing is off by that number until
the host corrects INTEGER. A loss of pairing while transmitting leaves the
pairing off in the same way. After PAIRING_LOST the host pauses transmission
for longer than the loop's delay, or corrects INTEGER.

Estimator
~~~~~~~~~

A capture block is BLOCK_LENGTH paired samples. Over a block the estimator
sums the correlation of fi with the history entries one before, at and one
after the paired entry, the power of fi, and the power of e. A side lag
outside the history is left out of its sum. At the end of the
block, when ALIGN_EN is set, it sets c from the lag-0 correlation over the
power of fi, and moves FRACTION by one step towards the stronger of the two
side lags, carrying into INTEGER, which stops at 0 and 61. It then forms the slopes, records the
error power, and starts a commit when AUTO_COMMIT is set. The estimator's
exact sums and block-end rules are given with the feedback path
(Estimator).

After any reset of the core or observation side, errors are discarded until
the next capture block starts, so no sample from before the reset reaches a
table.

Commit, host access and init
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port 0 of every table has four users: init, commit, host access and the
update loop (its write, and its read of the live gain for the secant sums).
Init, commit and host access never meet, and adaptation pauses for each of
them. A commit requested while one is running is dropped, and a host table
access waiting behind a commit is served before the next commit starts. A pause waits until the last update's write has landed, and the loop
forgets its forwarding history before it resumes, so it never forwards a
value that another writer has replaced. The loop's first read after a pause
is captured at least one edge after the other writer's last write. An error
paired while a tap is paused is dropped by that tap.

A core reset starts the init sequence, which writes all nine tables in 256
cycles. tx_in_ready stays low and the register port accepts no request
until init ends.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - core_clk
     - 13.333 ns (75 MHz)
     - transmit path, aligner after the FIFO, estimator, update, registers, uplink
   * - obs_clk
     - 13.333 ns, asynchronous to core_clk, any phase
     - write side of the observation FIFO
   * - reg_clk
     - 40 ns (25 MHz), asynchronous
     - register port front end

Each clock has its own active-low reset (core_rst_n, obs_rst_n, reg_rst_n),
asserted asynchronously and released through two flip-flops of its own
clock. Each reset must be held low for at least 200 ns with all three clocks
running, which covers the two-flop synchronizers and the handshakes in every
domain it reaches. A reset alone does the following:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core_rst_n
     - Clears the transmit pipeline, the output buffer, registers and
       adaptation state, flushes both sides of the observation FIFO, ends a
       register transfer in flight with a defined outcome (see the interface
       document) and starts init. tx_out_valid is low from the first core_clk
       edge after assertion until a new sample arrives.
   * - obs_rst_n
     - Flushes both sides of the observation FIFO. Errors are discarded until
       the next capture block starts. The transmit path is not affected.
   * - reg_rst_n
     - Clears the register port front end. A transfer in flight is either
       completed or dropped, and is never replayed. Core registers keep their
       values.

Modes
-----

In the functional mode test_mode and scan_en are 0. In scan shift every clock
port runs at 50 ns (20 MHz), test_mode is 1 and bypasses the reset
synchronizers, and scan_en is an input timed with the scan ports' budget.
There are eight scan chains: chains 0 to 5 on core_clk, chain 6 on obs_clk
and chain 7 on reg_clk. Clock gates on the update engines, the estimator's
accumulators and the reference history pass the clock while scan_en is 1.

Uplink pass-through
-------------------

The 66 uplink bits (ul_in_valid, ul_in_frame and four 16-bit words) leave on
ul_out_* exactly two core_clk cycles after they enter, with no other change.
A core reset clears ul_out_valid and ul_out_frame, so uplink samples that
enter while it is asserted, or at the first two core_clk edges after its
release, are lost. The data bits pass unchanged. The first register stage sits by the south pins and the second by the north
pins.

Size
----

The block was first estimated at about 40,000 cells and nine SRAMs as
placed. That figure was low. The first synthesis of the full RTL gave 58,253
cells with three taps (9,126 of them flops) and 45,003 with two (run 023),
so the planned size is about 58,000 cells after synthesis, with three taps
and nine SRAMs. Repair, the clock tree, taps and fill take the placed count
to about 81,000.

Three taps were kept. With their nine SRAMs they come to 2.31 mm2 of cells
and macros, against 1.61 mm2 for two taps with six SRAMs. The block as first
estimated, 40,000 cells at the same 10.3 um2 a cell plus nine SRAMs, is about
2.13 mm2, so three taps lie nearer to it, and they keep the current sample
and both delays that the function asks for.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - core clock
     - 75 MHz, setup at ss 1.60 V 100 C, hold also at ff
   * - uncertainty
     - setup 400 ps, hold 50 ps
   * - input and output delay
     - tx_in 5.3 ns, tx_out 6.0 ns, obs 6.7 ns, register port 14 ns, uplink 7.3 ns
   * - latency
     - at most 8 cycles (7 as built)
   * - throughput
     - one sample per cycle, sustained
   * - static IR drop
     - 3% per rail, each SRAM drawn at 5 mW
   * - outline
     - rectangle near 3:2 at 46% starting utilization
   * - routing
     - signals on met1 to met4, grid on met4 and met5
   * - size
     - about 58,000 cells after synthesis, three taps, nine SRAMs (see Size)
