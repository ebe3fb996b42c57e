Marshwort-DPD interface
=======================

The block has two sample streams on core_clk, an observation input on its
own clock, a register port on its own clock, the uplink pass-through, and
scan. All ports are registered at the block edge except tx_out_ready, which
drives the output register's load enable directly.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - core_clk
     - in
     - 1
     -
     - west
     - core clock, 75 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - tx_in_valid, tx_in_i, tx_in_q
     - in
     - 1, 12, 12
     - core_clk
     - west
     - input samples
   * - tx_in_ready
     - out
     - 1
     - core_clk
     - west
     - the block can take a sample
   * - tx_out_valid, tx_out_i, tx_out_q
     - out
     - 1, 14, 14
     - core_clk
     - east
     - output samples
   * - tx_out_ready
     - in
     - 1
     - core_clk
     - east
     - the receiver takes the sample
   * - obs_clk, obs_rst_n
     - in
     - 1, 1
     -
     - west
     - observation clock and reset
   * - obs_valid, obs_i, obs_q
     - in
     - 1, 12, 12
     - obs_clk
     - west
     - observation samples, no back-pressure
   * - reg_clk, reg_rst_n
     - in
     - 1, 1
     -
     - west
     - register port clock (25 MHz) and reset
   * - reg_req, reg_we, reg_addr, reg_wdata
     - in
     - 1, 1, 8, 32
     - reg_clk
     - west
     - request
   * - reg_ack, reg_rdata
     - out
     - 1, 32
     - reg_clk
     - west
     - acknowledge and read data
   * - ul_in_valid, ul_in_frame, ul_in_i0, ul_in_q0, ul_in_i1, ul_in_q1
     - in
     - 1, 1, 16 each
     - core_clk
     - south
     - uplink bus in
   * - ul_out_valid, ul_out_frame, ul_out_i0, ul_out_q0, ul_out_i1, ul_out_q1
     - out
     - 1, 1, 16 each
     - core_clk
     - north
     - uplink bus out, two cycles later
   * - test_mode, scan_en
     - in
     - 1, 1
     -
     - west
     - scan controls, 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - chain's clock
     - west
     - scan chains (0 to 5 core_clk, 6 obs_clk, 7 reg_clk)

Register port
-------------

The register port runs on reg_clk and reaches the core registers, which run
on core_clk, through a request and acknowledge handshake. Every reg_* input
is registered at the pins, and reg_ack and reg_rdata come straight from
flip-flops, so the whole 14 ns port budget is left to the host.

Transfers
~~~~~~~~~

A transfer is a four-phase handshake:

1. The host sets reg_we, reg_addr and (for a write) reg_wdata, and raises
   reg_req in the same cycle or later.
2. The host holds reg_req, reg_we, reg_addr and reg_wdata until it sees
   reg_ack high.
3. reg_ack rises, and reg_rdata carries the read data in the same cycle.
   reg_rdata keeps that value until the next transfer ends.
4. The host lowers reg_req. reg_ack falls one or two cycles later, and the
   host may raise reg_req for the next transfer in the cycle after it sees
   reg_ack low.

Addresses are word addresses. A write returns reg_rdata 0. An unmapped
address reads 0 and ignores writes, and writes to ID, STATUS and
ERROR_POWER are ignored.

Inside the block, the front end on reg_clk passes the request to the core
as a level, with the address and data held in its own registers. The core
captures them when the synchronized level rises, performs the access, and
raises an acknowledge level, which is synchronized back. The front end then
lowers its request level, and it starts the next transfer only after the
core has come back to idle. For example, a read of ID with the host
raising reg_req just after edge 0 of reg_clk is seen at edge 1, forwarded
at edge 2, performed by the core about four core_clk cycles later, and
reg_ack is high after edge 6 or 7.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - reg_clk edges from the first that samples reg_req high to the one
       that raises reg_ack, any register but TABLE_DATA
     - 6 or 7, at most 8
   * - the same, for a request raised in the first cycle after reg_rst_n is
       released
     - at most 9
   * - the same, for TABLE_DATA
     - as above, plus the tap's service time (see Table access)
   * - reg_clk edges from the first that samples reg_req low to the one
       that lowers reg_ack
     - 2
   * - first transfer after a core reset
     - acknowledged only after init has ended (256 core_clk cycles)

Resets
~~~~~~

Each reset is asserted asynchronously and held for at least 200 ns, as the
specification requires. reg_req must be low while reg_rst_n is asserted,
which is what a host does whose own port logic shares that reset. A new
request may be raised from the first reg_clk cycle after either reset is
released. It is acknowledged once the front end has left reset and the core
has ended init, and it is then performed normally.

A core reset clears every core register and starts init, which rewrites
every table. While the core is in reset or in init the front end forwards
no request, so a request raised then waits for its acknowledge. The front
end sees the core leave service through a synchronized flag, which falls at
the second reg_clk edge after core_rst_n is asserted. A transfer already
forwarded by then is ended by the front end. A request that is still
waiting, from an earlier core reset or init, keeps waiting through a further
core reset and is performed once after the last init. After init
the core takes a request only once it has seen the request level low, so a
request from before the reset is never run afterwards, even when reg_clk
is stopped during the core reset and resumes only after init.

A core reset also clears ul_out_valid and ul_out_frame, so uplink samples
that enter while it is asserted, or at the first two core_clk edges after
its release, are lost. The uplink's data bits pass unchanged.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome at the port
   * - core_rst_n asserted during a transfer whose reg_req was sampled
       high at or before the first reg_clk edge after the assertion
     - The transfer ends with reg_ack before init ends, with reg_rdata 0,
       or with the value read if the core had acknowledged before the
       reset, and is not performed. A write it carried leaves no trace,
       because the reset clears the registers and init rewrites the
       tables.
   * - reg_req first sampled high at the second reg_clk edge after the
       assertion
     - Either outcome. An acknowledge before init ends means the request
       was not performed.
   * - any other request raised before init ends, one still waiting from
       an earlier core reset included
     - The transfer waits, and is performed once after init ends.
   * - reg_rst_n asserted during a transfer
     - reg_ack falls and reg_rdata reads 0. The transfer is either
       performed once or dropped, and never performed twice. Core
       registers keep their values. A host can read back to find out (for
       a TABLE_DATA access, the bin in TABLE_SELECT has advanced by one
       or not at all).
   * - both resets together
     - As a core reset. Every register reads its reset value afterwards.

Registers
---------

Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4D445044
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0
     - 0 ADAPT_EN, 1 AUTO_COMMIT, 2 SECANT_EN, 3 ALIGN_EN. A block end
       uses bits 1 to 3 as they stand when its last sample is taken.
   * - 0x02
     - COMMAND
     - WO
     - 0
     - writing 1 to a bit starts its action: 0 COMMIT (commit every tap),
       1 CLEAR_OVERFLOW, 2 CLEAR_BLOCK_SEEN, 3 CLEAR_PAIRING_LOST. Reads 0.
   * - 0x03
     - STATUS
     - RO
     - 0x00000001
     - 0 INIT_DONE, 1 COMMIT_BUSY, 2 FIFO_OVERFLOW, 3 BLOCK_SEEN,
       4 PAIRING_LOST, 31:16 BLOCK_COUNT
   * - 0x04
     - BLOCK_LENGTH
     - RW
     - 4096
     - 15:0 paired samples per capture block. A write below 64 stores 64.
       A write at or below the samples already in the running block ends
       that block with its next sample.
   * - 0x05
     - UPDATE_CONTROL
     - RW
     - 12
     - 3:0 SHIFT_BASE. Bits 25:16 are reserved for a threshold field and
       read 0.
   * - 0x06
     - DELAY
     - RW
     - 0
     - 5:0 INTEGER, 15:8 FRACTION. A write of INTEGER above 61 stores 61.
   * - 0x07
     - GAIN_PHASE
     - RW
     - 0x00001000
     - 15:0 c I, 31:16 c Q
   * - 0x08, 0x09, 0x0A
     - SLOPE0, SLOPE1, SLOPE2
     - RW
     - 0x00001000
     - 15:0 s I, 31:16 s Q of tap 0, 1 and 2
   * - 0x0B
     - TABLE_SELECT
     - RW
     - 0
     - 1:0 tap, 3:2 table (0 live, 1 shadow, 2 count), 15:8 bin
   * - 0x0C
     - TABLE_DATA
     - RW
     - table content
     - the selected table word. Every access then adds 1 to the bin.
   * - 0x0D
     - ERROR_POWER
     - RO
     - 0
     - sum of I^2 + Q^2 of e over the last capture block, shifted right by
       8 and saturated to 32 bits
   * - 0x0E to 0xFF
     - unmapped
     -
     -
     - read 0

STATUS reads INIT_DONE as 1 in practice, because no transfer is served
during init. COMMIT_BUSY is high from a commit request until the last tap
has copied its last word. FIFO_OVERFLOW is set by every overflow of the
observation FIFO and stays set until CLEAR_OVERFLOW. BLOCK_SEEN is set at
the end of every capture block, the first after a reset included, when
ERROR_POWER and BLOCK_COUNT take its results. It stays set until
CLEAR_BLOCK_SEEN, so a host that clears it and later finds it set knows that
ERROR_POWER and BLOCK_COUNT have moved on. A block abandoned because of a
reset or a loss of pairing does not set it. PAIRING_LOST is
set when the aligner loses the pairing of observation and transmitted
samples (see the specification's feedback alignment) and stays set until
CLEAR_PAIRING_LOST. BLOCK_COUNT is the estimator's count of capture blocks.

A commit copies, in every tap, the shadow word of each bin hit since the
last commit into the live table and writes the old live word into the
shadow table (the specification's secant slope section). A host that writes
shadow words and then commits therefore changes nothing unless those bins
were hit by adaptation. A warm start writes the same word to the live and
the shadow table. Gains are read from bits 13:0 (I) and 29:16 (Q) only, and
a read returns the word as written.

DELAY, GAIN_PHASE and SLOPE0 to SLOPE2 are also loaded by the estimator at
the end of a capture block, and a read returns whichever value came last.
The estimator keeps INTEGER within 0 to 61 itself.

Table access
~~~~~~~~~~~~

Tables are reached indirectly. The host writes TABLE_SELECT with the tap,
the table and the first bin, and then reads or writes TABLE_DATA once per
word. After each TABLE_DATA access the bin advances by one, and 255 wraps
to 0. Tap 3 acts as tap 2 and table 3 acts as the count table, while the
fields read back as written. The word formats are those of the
specification's table list. For example, to load tap 1's shadow table from
bin 16 on, the host writes 0x00001005 to TABLE_SELECT and then each gain to
TABLE_DATA, and a read of TABLE_SELECT after three writes gives 0x00001305.

Each TABLE_DATA access becomes one access on the selected tap's port 0.
The core issues it only after init has ended and waits for its completion,
so at most one table access is open at any time. The tap first pauses its
adaptation and lets the last update's write land, which takes a few
core_clk cycles, and a commit in progress is finished first, which takes
about 520 core_clk cycles (two a bin).

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a host write and an estimator load of DELAY, GAIN_PHASE or SLOPEk in
       the same core_clk cycle
     - The host's value is kept and the load of that cycle is lost. A later
       load replaces the host's value as usual.
   * - a host read and an estimator load of the same register in the same
       cycle
     - The read returns the value before the load.
   * - an overflow, a block end or a pairing loss in the cycle of its
       clear
     - The bit stays set.
   * - COMMIT from the host and the estimator's automatic commit, together
       or while a commit is pending or running
     - Requests that arrive together give one commit. A request that
       arrives while COMMIT_BUSY is high is dropped.
   * - a TABLE_DATA access and a commit at the same tap
     - A commit that is pending or running is finished first, then the
       access is performed. A commit requested during the access starts
       after it.
   * - a TABLE_DATA access and adaptation at the same tap
     - Adaptation pauses, and the last update's write lands before the
       access. The update loop resumes with its forwarding history cleared,
       so the next update of the bin starts from the host's word.
   * - a TABLE_DATA write to a live word and the datapath's read of the same
       bin in one cycle
     - The sample is multiplied by the new word.
   * - a TABLE_DATA access and init
     - They cannot meet, because no transfer is served during init.
