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

A transfer is a four-phase handshake on reg_clk. The host sets reg_addr,
reg_we and (for a write) reg_wdata, then raises reg_req and holds all of them
until reg_ack is high. reg_rdata is valid while reg_ack is high. The host
then lowers reg_req, and reg_ack falls before the next transfer may start.
Addresses are word addresses. An unmapped address reads 0 and ignores
writes. The core accepts no request until init has ended after a core reset,
so a request held during a core reset and init waits for its acknowledge.

A transfer in flight when core_rst_n is asserted is ended by the front end:
reg_ack rises with reg_rdata 0, and the write is not performed if the core had
not yet performed it. The core then takes a new request only after it has
seen reg_req low.

Registers
---------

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
     - 0 ADAPT_EN, 1 AUTO_COMMIT, 2 SECANT_EN, 3 ALIGN_EN
   * - 0x02
     - COMMAND
     - WO
     - 0
     - 0 COMMIT (write 1 to start a commit of all taps), 1 CLEAR_OVERFLOW; reads 0
   * - 0x03
     - STATUS
     - RO
     - 0
     - 0 INIT_DONE, 1 COMMIT_BUSY, 2 FIFO_OVERFLOW (sticky), 3 BLOCK_SEEN, 31:16 BLOCK_COUNT
   * - 0x04
     - BLOCK_LENGTH
     - RW
     - 4096
     - 15:0 paired samples per capture block, values below 64 act as 64
   * - 0x05
     - UPDATE_CONTROL
     - RW
     - 12
     - 3:0 SHIFT_BASE, 25:16 reserved (reads 0)
   * - 0x06
     - DELAY
     - RW
     - 0
     - 5:0 INTEGER (0 to 61, larger writes act as 61), 15:8 FRACTION
   * - 0x07
     - GAIN_PHASE
     - RW
     - 0x00001000
     - 15:0 c I, 31:16 c Q
   * - 0x08, 0x09, 0x0A
     - SLOPE0, SLOPE1, SLOPE2
     - RW
     - 0x00001000
     - 15:0 s I, 31:16 s Q
   * - 0x0B
     - TABLE_SELECT
     - RW
     - 0
     - 1:0 tap (3 acts as 2), 3:2 table (0 live, 1 shadow, 2 count), 15:8 bin
   * - 0x0C
     - TABLE_DATA
     - RW
     - 
     - the selected table word; each access then adds 1 to the bin
   * - 0x0D
     - ERROR_POWER
     - RO
     - 0
     - sum of I^2 + Q^2 of e over the last capture block, shifted right by 8 and saturated to 32 bits
