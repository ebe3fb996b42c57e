`timescale 1ns/1ps

// Four-state check that no control output is unknown once its reset has acted
module marshwort_dpd_xcheck_tb;

  localparam real CORE_HALF_NS = 6.6665;
  localparam real OBS_HALF_NS = 6.6665;
  localparam real REG_HALF_NS = 20.0;

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        tx_in_valid = 1'b0;
  logic        tx_in_ready;
  logic [11:0] tx_in_i = '0;
  logic [11:0] tx_in_q = '0;
  logic        tx_out_valid;
  logic        tx_out_ready = 1'b1;
  logic [13:0] tx_out_i;
  logic [13:0] tx_out_q;
  logic        obs_clk = 1'b0;
  logic        obs_rst_n;
  logic        obs_valid = 1'b0;
  logic [11:0] obs_i = '0;
  logic [11:0] obs_q = '0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n;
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

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(REG_HALF_NS) reg_clk = ~reg_clk;

  initial begin
    #3.1;
    forever #(OBS_HALF_NS) obs_clk = ~obs_clk;
  end

  int unknown_count = 0;
  bit checking = 1'b0;

  task automatic report(string name);
    unknown_count++;
    if (unknown_count <= 10) begin
      $display("unknown %s at %0.1f ns", name, $realtime);
    end
  endtask

  // Checks start three edges after the resets are asserted
  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown(tx_in_ready)) report("tx_in_ready");
      if ($isunknown(tx_out_valid)) report("tx_out_valid");
      if ($isunknown(ul_out_valid)) report("ul_out_valid");
      if ($isunknown(scan_out)) report("scan_out");
    end
  end

  always @(posedge reg_clk) begin
    if (checking && $isunknown(reg_ack)) begin
      report("reg_ack");
    end
  end

  initial begin
    core_rst_n = 1'b0;
    obs_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    checking = 1'b1;
    #200;
    core_rst_n = 1'b1;
    obs_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // A register read, a few samples and uplink words once init has ended
    @(posedge reg_clk);
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
    repeat (20) begin
      @(posedge core_clk);
      tx_in_valid <= 1'b1;
      tx_in_i <= tx_in_i + 12'd37;
      ul_in_valid <= ~ul_in_valid;
    end
    @(posedge core_clk);
    tx_in_valid <= 1'b0;
    repeat (40) @(posedge core_clk);
    if (unknown_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", unknown_count);
      $error("control output unknown after reset");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: no acknowledge within 20 us, %0d unknown control outputs", unknown_count);
    $error("watchdog");
    $finish;
  end

endmodule
