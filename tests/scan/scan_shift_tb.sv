`timescale 1ns/1ps

// Scan shift through all eight chains of the stitched netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 16384;
  localparam real HALF_PERIOD_NS = 25.0;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        tx_in_valid = 1'b0;
  logic        tx_in_ready;
  logic [11:0] tx_in_i = '0;
  logic [11:0] tx_in_q = '0;
  logic        tx_out_valid;
  logic        tx_out_ready = 1'b0;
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
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  marshwort_dpd dut (.*);

  // Shift clocks, all at 50 ns with their edges apart
  initial begin
    #5.0;
    forever #(HALF_PERIOD_NS) core_clk = ~core_clk;
  end

  initial begin
    #12.0;
    forever #(HALF_PERIOD_NS) obs_clk = ~obs_clk;
  end

  initial begin
    #19.0;
    forever #(HALF_PERIOD_NS) reg_clk = ~reg_clk;
  end

  // Chain lengths and inversions from the netlist trace
  int length [CHAINS];
  bit inverted [CHAINS];
  bit listed [CHAINS];
  int shifts;
  int failures = 0;

  bit   pattern [CHAINS][MAX_SHIFTS];
  logic observed [CHAINS][MAX_SHIFTS];

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("error: %s", message);
    end
  endtask

  task automatic read_chains();
    string path;
    int file;
    int index;
    int count;
    int flip;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", index, count, flip) == 3) begin
      if (index < 0 || index >= CHAINS || listed[index] || count < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: bad line for chain %0d in %s", index, path);
      end
      listed[index] = 1'b1;
      length[index] = count;
      inverted[index] = flip[0];
    end
    $fclose(file);
  endtask

  // Each chain gets its own 31-bit LFSR sequence
  task automatic make_patterns();
    bit [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h1234567 + 31'(chain) * 31'h9E3779B;
      for (int step = 0; step < shifts; step++) begin
        pattern[chain][step] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endtask

  // scan_in is driven and scan_out sampled at the falling edge, so after the
  // nth rising edge scan_out holds the bit driven before edge n - length + 1.
  task automatic shift_chain(int chain);
    scan_in[chain] = pattern[chain][0];
    for (int edge_count = 1; edge_count < shifts; edge_count++) begin
      case (chain)
        6: @(negedge obs_clk);
        7: @(negedge reg_clk);
        default: @(negedge core_clk);
      endcase
      observed[chain][edge_count] = scan_out[chain];
      scan_in[chain] = pattern[chain][edge_count];
    end
  endtask

  function automatic bit follows(int chain, int delay);
    for (int step = delay; step < shifts; step++) begin
      if (observed[chain][step] !== (pattern[chain][step - delay] ^ inverted[chain])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_chain(int chain);
    int errors = 0;
    int found = -1;
    for (int step = length[chain]; step < shifts; step++) begin
      logic expected;
      expected = pattern[chain][step - length[chain]] ^ inverted[chain];
      if ($isunknown(observed[chain][step]) || observed[chain][step] !== expected) begin
        if (errors < 3) begin
          $display("error: chain %0d shift %0d: scan_out %b, expected %b", chain, step, observed[chain][step], expected);
        end
        errors++;
      end
    end
    if (errors == 0) begin
      $display("chain %0d: %0d flops, %0d bits compared, all match", chain, length[chain], shifts - length[chain]);
      return;
    end
    for (int delay = 1; delay < shifts / 2; delay++) begin
      if (follows(chain, delay)) begin
        found = delay;
        break;
      end
    end
    if (found > 0) begin
      fail($sformatf("chain %0d: %0d mismatches, output follows the input after %0d shifts, trace says %0d",
                     chain, errors, found, length[chain]));
    end else begin
      fail($sformatf("chain %0d: %0d mismatches, no shift count reproduces the input", chain, errors));
    end
  endtask

  initial begin
    int longest;
    longest = 0;
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d missing from the trace", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Twice the longest chain, so the longest is seen carrying a full load
    shifts = 2 * longest + 64;
    if (shifts > MAX_SHIFTS) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d shifts exceed %0d", shifts, MAX_SHIFTS);
    end
    make_patterns();
    $display("shifting %0d bits into every chain", shifts);

    fork
      shift_chain(0);
      shift_chain(1);
      shift_chain(2);
      shift_chain(3);
      shift_chain(4);
      shift_chain(5);
      shift_chain(6);
      shift_chain(7);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", failures);
      $error("scan shift");
    end
    $finish;
  end

endmodule
