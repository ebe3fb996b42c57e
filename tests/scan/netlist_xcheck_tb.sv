`timescale 1ns/1ps

// Four-state reset check of the layout netlist in functional mode
module netlist_xcheck_tb;

  localparam real CORE_HALF_NS = 6.6665;
  localparam real OBS_HALF_NS = 6.6665;
  localparam real REG_HALF_NS = 20.0;
  localparam real RESET_NS = 200.0;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        tx_in_valid = 1'b0;
  logic        tx_in_ready;
  logic [11:0] tx_in_i = '0;
  logic [11:0] tx_in_q = '0;
  logic        tx_out_valid;
  logic        tx_out_ready = 1'b1;
  logic [13:0] tx_out_i;
  logic [13:0] tx_out_q;
  logic        obs_clk = 1'b0;
  logic        obs_rst_n = 1'b1;
  logic        obs_valid = 1'b0;
  logic [11:0] obs_i = '0;
  logic [11:0] obs_q = '0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        ul_in_valid = 1'b0;
  logic        ul_in_frame = 1'b0;
  logic [15:0] ul_in_i0 = '0;
  logic [15:0] ul_in_q0 = '0;
  logic [15:0] ul_in_i1 = '0;
  logic [15:0] ul_in_q1 = '0;
  logic        ul_out_valid;
  logic        ul_out_frame;
  logic [15:0] ul_out_i0;
  logic [15:0] ul_out_q0;
  logic [15:0] ul_out_i1;
  logic [15:0] ul_out_q1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  marshwort_dpd dut (.*);

  // Functional clocks, all running through the reset
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(REG_HALF_NS) reg_clk = ~reg_clk;

  initial begin
    #3.1;
    forever #(OBS_HALF_NS) obs_clk = ~obs_clk;
  end

  int samples = 0;
  int unknown = 0;
  bit checking = 1'b0;

  // Every control output comes straight from a flop with an asynchronous
  // reset, so it must be known from the moment the resets are asserted. A
  // flop that has lost its reset would only be caught there, because its D
  // input turns known at the first clock edge inside the reset.
  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("error: %s unknown at %0.1f ns", name, $realtime);
      end
    end
  endtask

  initial begin
    #0.5;
    forever begin
      if (checking) begin
        samples++;
        check("tx_in_ready", tx_in_ready);
        check("tx_out_valid", tx_out_valid);
        check("reg_ack", reg_ack);
        check("ul_out_valid", ul_out_valid);
        check("ul_out_frame", ul_out_frame);
      end
      #1.0;
    end
  end

  initial begin
    #0.2;
    core_rst_n = 1'b0;
    obs_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #0.2;
    checking = 1'b1;
    #(RESET_NS - 0.2);
    core_rst_n = 1'b1;
    obs_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // A read of ID once init has ended, and a few samples and uplink words
    @(posedge reg_clk);
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    if (reg_rdata !== 32'h4D445044) begin
      unknown++;
      $display("error: ID reads %h", reg_rdata);
    end
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
    repeat (20) begin
      @(posedge core_clk);
      tx_in_valid <= 1'b1;
      tx_in_i <= tx_in_i + 12'd37;
      ul_in_valid <= ~ul_in_valid;
      ul_in_frame <= ~ul_in_valid;
    end
    @(posedge core_clk);
    tx_in_valid <= 1'b0;
    repeat (40) @(posedge core_clk);

    if (unknown == 0 && samples > 0) begin
      $display("NETLIST XCHECK PASS: %0d samples of 5 control outputs", samples);
    end else begin
      $display("NETLIST XCHECK FAIL: %0d unknown in %0d samples", unknown, samples);
      $error("control output unknown after reset");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("NETLIST XCHECK FAIL: no acknowledge within 20 us, %0d unknown in %0d samples", unknown, samples);
    $error("watchdog");
    $finish;
  end

endmodule
