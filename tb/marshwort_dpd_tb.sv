`timescale 1ns/1ps

// Self-checking top-level testbench of Marshwort-DPD, one run per +test=NAME
module marshwort_dpd_tb;

  localparam int LATENCY = 7;
  localparam int INIT_CYCLES = 256;
  localparam int BUFFER_DEPTH = 10;
  localparam int CREDITS = 11;
  localparam real RESET_NS = 200.0;
  localparam real REG_HALF_NS = 20.0;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_BLOCK_LENGTH = 8'h04;
  localparam logic [7:0] ADDR_UPDATE_CONTROL = 8'h05;
  localparam logic [7:0] ADDR_DELAY = 8'h06;
  localparam logic [7:0] ADDR_GAIN_PHASE = 8'h07;
  localparam logic [7:0] ADDR_SLOPE0 = 8'h08;
  localparam logic [7:0] ADDR_TABLE_SELECT = 8'h0B;
  localparam logic [7:0] ADDR_TABLE_DATA = 8'h0C;
  localparam logic [7:0] ADDR_ERROR_POWER = 8'h0D;
  localparam int REGISTER_COUNT = 14;

  // CONTROL write offsets of the block_end run, in core_clk cycles after the block's last
  // observation. The gain divisions are decided from 32 cycles after the last sample and
  // tap 0's two 16-cycle divisions later, so each range starts before the last sample and
  // ends after the divisions that it aims at.
  localparam int ALIGN_FIRST = -10;
  localparam int ALIGN_LAST = 80;
  localparam int SECANT_FIRST = -10;
  localparam int SECANT_LAST = 110;
  localparam logic [31:0] SWEEP_SLOPE = 32'h0000_2000;

  localparam logic [31:0] ID_VALUE = 32'h4D44_5044;
  localparam logic [31:0] UNITY = 32'h0000_1000;

  localparam logic [3:0] ADAPT_EN = 4'b0001;
  localparam logic [3:0] AUTO_COMMIT = 4'b0010;
  localparam logic [3:0] SECANT_EN = 4'b0100;
  localparam logic [3:0] ALIGN_EN = 4'b1000;

  localparam int TABLE_LIVE = 0;
  localparam int TABLE_SHADOW = 1;
  localparam int TABLE_COUNT = 2;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 13.333;
  real obs_half_ns = 0.0;
  real obs_phase_ns = 0.0;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        tx_in_valid = 1'b0;
  logic        tx_in_ready;
  logic [11:0] tx_in_i = '0;
  logic [11:0] tx_in_q = '0;
  logic        tx_out_valid;
  logic        tx_out_ready = 1'b1;
  logic [13:0] tx_out_i;
  logic [13:0] tx_out_q;
  logic        obs_clk = 1'b0;
  logic        obs_rst_n = 1'b0;
  logic        obs_valid = 1'b0;
  logic [11:0] obs_i = '0;
  logic [11:0] obs_q = '0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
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

  // Inputs that the class's tasks set. Verilator does not settle logic that an input
  // written from class code feeds, so module processes copy them a picosecond later.
  logic core_rst_command = 1'b0;
  logic obs_rst_command = 1'b0;
  logic reg_rst_command = 1'b0;
  logic reg_req_command = 1'b0;
  logic reg_we_command = 1'b0;
  logic [7:0] reg_addr_command = '0;
  logic [31:0] reg_wdata_command = '0;

  always @(core_rst_command) #0.001 core_rst_n = core_rst_command;
  always @(obs_rst_command) #0.001 obs_rst_n = obs_rst_command;
  always @(reg_rst_command) #0.001 reg_rst_n = reg_rst_command;
  always @(reg_req_command) #0.001 reg_req = reg_req_command;
  always @(reg_we_command) #0.001 reg_we = reg_we_command;
  always @(reg_addr_command) #0.001 reg_addr = reg_addr_command;
  always @(reg_wdata_command) #0.001 reg_wdata = reg_wdata_command;


  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core_clk period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(REG_HALF_NS);
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    obs_half_ns = period_ns / 2.0;
    #1;
    #(obs_phase_ns);
    forever begin
      #(obs_half_ns);
      obs_clk = ~obs_clk;
    end
  end

  // Random numbers, the same in every simulator for one seed
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic real random_gauss();
    real total = 0.0;
    for (int index = 0; index < 4; index++) begin
      total += real'(random_range(-32768, 32767)) / 32768.0;
    end
    return total * 0.866;
  endfunction

  // Register model and cycle count
  int core_cycle = 0;
  logic [31:0] register_model [REGISTER_COUNT] = '{default: '0};
  logic [31:0] register_mask [REGISTER_COUNT] = '{default: '0};
  int reg_transfer_cycles = 0;
  bit reg_in_reset = 1'b1;
  int reg_edges = 0;
  int reg_reset_edge = 0;
  bit reg_expect_ack = 1'b0;

  // Errors and the end of a run
  int error_count = 0;
  int check_count = 0;

  task automatic fail(string message);
    error_count++;
    $display("ERROR at %0.1f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    if (error_count >= 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("checks %0d, errors %0d", check_count, error_count);
    if (error_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  real watchdog_ns = 3.0e6;

  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #(10000.0);
    end
    $display("ERROR watchdog: %s did not end within %0.0f ns", test_name, watchdog_ns);
    error_count++;
    finish_run();
  end

  // Reference model

  function automatic int sat(longint value, int bits);
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low = -(64'sd1 <<< (bits - 1));
    if (value > high) begin
      return int'(high);
    end
    if (value < low) begin
      return int'(low);
    end
    return int'(value);
  endfunction

  function automatic int field(logic [31:0] word, int low, int bits);
    logic [31:0] shifted = word >> low;
    int value = int'(shifted & ((32'd1 << bits) - 1));
    if (shifted[bits - 1]) begin
      value = value - (1 << bits);
    end
    return value;
  endfunction

  function automatic logic [31:0] pack(int i, int q, int bits);
    logic [31:0] mask = (32'd1 << bits) - 1;
    return ((32'(q) & mask) << bits) | (32'(i) & mask);
  endfunction

  function automatic logic [31:0] gain_word(int i, int q);
    return {16'(q), 16'(i)};
  endfunction

  function automatic logic [31:0] count_word(int count, int prev_i, int prev_q);
    return {12'(prev_q), 12'(prev_i), 8'(count)};
  endfunction

  function automatic int bin_of(int x_i, int x_q);
    int magnitude_i = (x_i < 0) ? -x_i - 1 : x_i;
    int magnitude_q = (x_q < 0) ? -x_q - 1 : x_q;
    int top_i = magnitude_i >> 3;
    int top_q = magnitude_q >> 3;
    int total = top_i * top_i + top_q * top_q;
    return (total >> 8) > 255 ? 255 : total >> 8;
  endfunction

  // Output from the three taps' products, each x[n-k] * G_k
  function automatic logic [27:0] tap_output(int x_i[3], int x_q[3], logic [31:0] gains[3]);
    longint sum_i = 0;
    longint sum_q = 0;
    for (int k = 0; k < 3; k++) begin
      longint g_i = field(gains[k], 0, 14);
      longint g_q = field(gains[k], 16, 14);
      sum_i += longint'(x_i[k]) * g_i - longint'(x_q[k]) * g_q;
      sum_q += longint'(x_i[k]) * g_q + longint'(x_q[k]) * g_i;
    end
    return {14'(sat((sum_q + 2048) >>> 12, 14)), 14'(sat((sum_i + 2048) >>> 12, 14))};
  endfunction

  // Interpolated observation fi, 13-bit I and Q
  function automatic logic [25:0] interpolated(logic [23:0] f, logic [23:0] f_prev, int fraction);
    longint fi_i = field(f, 0, 12) + ((longint'(field(f_prev, 0, 12) - field(f, 0, 12)) * fraction) >>> 8);
    longint fi_q = field(f, 12, 12) + ((longint'(field(f_prev, 12, 12) - field(f, 12, 12)) * fraction) >>> 8);
    return {13'(fi_q), 13'(fi_i)};
  endfunction

  function automatic logic [23:0] aligned(logic [23:0] f, logic [23:0] f_prev, int fraction, logic [31:0] c);
    logic [25:0] fi = interpolated(f, f_prev, fraction);
    longint fi_i = field({6'd0, fi}, 0, 13);
    longint fi_q = field({6'd0, fi}, 13, 13);
    longint c_i = field(c, 0, 16);
    longint c_q = field(c, 16, 16);
    int z_i = sat((fi_i * c_i - fi_q * c_q + 2048) >>> 12, 12);
    int z_q = sat((fi_i * c_q + fi_q * c_i + 2048) >>> 12, 12);
    return {12'(z_q), 12'(z_i)};
  endfunction

  function automatic logic [23:0] error_of(logic [23:0] r, logic [23:0] z);
    return {12'(sat(field(r, 12, 12) - field(z, 12, 12), 12)), 12'(sat(field(r, 0, 12) - field(z, 0, 12), 12))};
  endfunction

  function automatic logic [23:0] projection(logic [23:0] e, logic [23:0] r_k);
    longint e_i = field(e, 0, 12);
    longint e_q = field(e, 12, 12);
    longint r_i = field(r_k, 0, 12);
    longint r_q = field(r_k, 12, 12);
    return {12'(sat((e_q * r_i - e_i * r_q) >>> 11, 12)), 12'(sat((e_i * r_i + e_q * r_q) >>> 11, 12))};
  endfunction

  function automatic int highest_bit(int count);
    int position = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (count[bit_index]) begin
        position = bit_index;
      end
    end
    return position;
  endfunction

  // One update of a shadow word and its count word, towards the live word plus the rounded step
  function automatic void update_rule(inout logic [31:0] gain, inout logic [31:0] count, input logic [31:0] live_word,
                                      input logic [31:0] slope, input logic [23:0] q, input int shift_base);
    int n = highest_bit(int'(count[7:0]));
    int shift = (shift_base < 1) ? 1 : shift_base;
    longint s_i = field(slope, 0, 16);
    longint s_q = field(slope, 16, 16);
    longint q_i = field(q, 0, 12);
    longint q_q = field(q, 12, 12);
    longint half = 64'sd1 <<< (shift - 1);
    longint step_i = sat((s_i * q_i - s_q * q_q + half) >>> shift, 16);
    longint step_q = sat((s_i * q_q + s_q * q_i + half) >>> shift, 16);
    longint round = (n > 0) ? (64'sd1 <<< (n - 1)) : 64'sd0;
    longint g_i = field(gain, 0, 14);
    longint g_q = field(gain, 16, 14);
    longint l_i = field(live_word, 0, 14);
    longint l_q = field(live_word, 16, 14);
    int next = (count[7:0] == 8'd255) ? 255 : int'(count[7:0]) + 1;
    gain = gain_word(sat(g_i + ((l_i + step_i - g_i + round) >>> n), 14), sat(g_q + ((l_q + step_q - g_q + round) >>> n), 14));
    count = {q[23:12], q[11:0], 8'(next)};
  endfunction

  // Cross-check of the bench's model against the generated cases
  logic [31:0] case_words [0:8191] = '{default: '0};

  task automatic check_model_cases();
    int mismatches = 0;
    logic [31:0] gain = '0;
    logic [31:0] count = '0;
    logic [23:0] z = '0;
    logic [23:0] e = '0;
    logic [23:0] q = '0;
    $readmemh("tests/cases/update_rule.hex", case_words);
    for (int index = 0; index < 400; index++) begin
      gain = case_words[index * 7];
      count = {24'd0, case_words[index * 7 + 4][7:0]};
      update_rule(gain, count, case_words[index * 7 + 1], case_words[index * 7 + 2], case_words[index * 7 + 3][23:0],
                  int'(case_words[index * 7 + 4][11:8]));
      if (gain !== case_words[index * 7 + 5] || count[7:0] !== case_words[index * 7 + 6][7:0]) begin
        mismatches++;
      end
    end
    $readmemh("tests/cases/error_rule.hex", case_words);
    for (int index = 0; index < 400; index++) begin
      z = aligned(case_words[index * 9 + 1][23:0], case_words[index * 9 + 2][23:0],
                  int'(case_words[index * 9 + 3]), case_words[index * 9 + 4]);
      e = error_of(case_words[index * 9][23:0], z);
      q = projection(e, case_words[index * 9 + 5][23:0]);
      if (z !== case_words[index * 9 + 6][23:0] || e !== case_words[index * 9 + 7][23:0]
          || q !== case_words[index * 9 + 8][23:0]) begin
        mismatches++;
      end
    end
    check_count++;
    if (mismatches != 0) begin
      fail($sformatf("bench model differs from the generated update and error cases in %0d cases", mismatches));
    end
  endtask

  // Table contents as the bench knows them

  logic [31:0] live [3][256] = '{default: '{default: '0}};
  logic [31:0] live_next [3][256] = '{default: '{default: '0}};
  bit          live_pending [3][256] = '{default: '{default: '0}};
  logic [31:0] shadow [3][256] = '{default: '{default: '0}};
  logic [31:0] count_table [3][256] = '{default: '{default: '0}};

  function automatic void tables_after_init();
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < 256; b++) begin
        live[k][b] = (k == 0) ? UNITY : 32'd0;
        live_pending[k][b] = 1'b0;
        shadow[k][b] = live[k][b];
        count_table[k][b] = 32'd0;
      end
    end
  endfunction

  // Transmit scoreboard

  typedef struct {
    logic [23:0] x;
    logic [31:0] gain [3][2];
    int          gain_options [3];
    bit          unknown;
  } sample_record_t;

  typedef struct {
    logic [23:0]      x;
    logic [7:0][27:0] expected;
    int               options;
    int               accept_cycle;
    int               first_seen;
  } tx_entry_t;

  tx_entry_t tx_queue [$];
  sample_record_t accepted_history [2];
  logic [23:0] departed [$];
  // Every reset is asserted from time 0, so the bench starts as if core_rst_n fell at cycle 0.
  // A simulator need not raise that first negedge, so nothing here waits for it.
  int reset_assert_cycle = 0;
  int reset_release_cycle = 0;
  bit core_in_reset = 1'b1;
  bit init_running = 1'b1;
  bit out_held = 1'b0;
  logic [27:0] out_held_data = '0;
  int last_departure_cycle = -100;
  int accept_count = 0;
  int first_accept_cycle = -1;
  int last_accept_cycle = -1;
  int departure_count = 0;
  int max_latency = 0;
  int min_latency = 1000;
  logic [27:0] expected_directed [$];

  // Accept cycles whose every sample must show at exactly LATENCY, and what they showed
  int settled_first = 0;
  int settled_last = -1;
  int settled_seen = 0;
  int settled_late = 0;
  int settled_min = 0;
  int settled_max = 0;

  // While the estimator commits on its own, the live words are not known and only order is checked
  bit live_unknown = 1'b0;

  function automatic sample_record_t record_of(logic [23:0] x);
    sample_record_t record;
    int b = bin_of(field(x, 0, 12), field(x, 12, 12));
    record.x = x;
    record.unknown = live_unknown;
    for (int k = 0; k < 3; k++) begin
      record.gain[k][0] = live[k][b];
      record.gain[k][1] = live_next[k][b];
      record.gain_options[k] = (live_pending[k][b] && live_next[k][b] !== live[k][b]) ? 2 : 1;
    end
    return record;
  endfunction

  function automatic void clear_history();
    for (int index = 0; index < 2; index++) begin
      accepted_history[index].x = '0;
      accepted_history[index].unknown = 1'b0;
      for (int k = 0; k < 3; k++) begin
        accepted_history[index].gain[k][0] = '0;
        accepted_history[index].gain[k][1] = '0;
        accepted_history[index].gain_options[k] = 1;
      end
    end
  endfunction

  function automatic tx_entry_t entry_of(logic [23:0] x);
    tx_entry_t entry;
    sample_record_t records [3];
    int x_i [3] = '{default: '0};
    int x_q [3] = '{default: '0};
    logic [31:0] gains [3] = '{default: '0};
    records[0] = record_of(x);
    records[1] = accepted_history[0];
    records[2] = accepted_history[1];
    for (int k = 0; k < 3; k++) begin
      x_i[k] = field(records[k].x, 0, 12);
      x_q[k] = field(records[k].x, 12, 12);
    end
    entry.x = x;
    entry.options = 0;
    for (int choice = 0; choice < 8 && !(records[0].unknown || records[1].unknown || records[2].unknown); choice++) begin
      bit usable = 1'b1;
      logic [27:0] y = '0;
      for (int k = 0; k < 3; k++) begin
        if (choice[k] && records[k].gain_options[k] < 2) begin
          usable = 1'b0;
        end
        gains[k] = records[k].gain[k][choice[k]];
      end
      if (usable) begin
        y = tap_output(x_i, x_q, gains);
        entry.expected[entry.options] = y;
        entry.options++;
      end
    end
    accepted_history[1] = accepted_history[0];
    accepted_history[0] = records[0];
    return entry;
  endfunction

  function automatic bit output_matches(tx_entry_t entry, logic [27:0] y);
    if (entry.options == 0) begin
      return 1'b1;
    end
    for (int index = 0; index < entry.options; index++) begin
      if (entry.expected[index] === y) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Power amplifier in the bench: compression plus a one-sample memory term
  real pa_compression = 0.0;
  real pa_memory_i = 0.0;
  real pa_memory_q = 0.0;
  real pa_previous_i = 0.0;
  real pa_previous_q = 0.0;
  real pa_delay_ns = 40.0;
  bit  pa_enable = 1'b0;
  bit  pa_fixed = 1'b0;
  logic [23:0] pa_fixed_value = '0;

  typedef struct {
    real         due_ns;
    logic [23:0] sample;
  } obs_item_t;

  obs_item_t pa_queue [$];
  logic [23:0] obs_list [$];
  logic [23:0] last_obs_sent = '0;
  int obs_sent = 0;

  function automatic int quantise12(real value);
    real rounded = (value >= 0.0) ? value + 0.5 : value - 0.5;
    if (rounded > 2047.0) begin
      return 2047;
    end
    if (rounded < -2048.0) begin
      return -2048;
    end
    return int'($rtoi(rounded));
  endfunction

  function automatic void power_amplifier(logic [27:0] y);
    real y_i = real'(field({4'd0, y}, 0, 14));
    real y_q = real'(field({4'd0, y}, 14, 14));
    real gain = 1.0 - pa_compression * (y_i * y_i + y_q * y_q);
    real z_i = y_i * gain + pa_memory_i * pa_previous_i - pa_memory_q * pa_previous_q;
    real z_q = y_q * gain + pa_memory_i * pa_previous_q + pa_memory_q * pa_previous_i;
    obs_item_t item;
    pa_previous_i = y_i;
    pa_previous_q = y_q;
    item.due_ns = $realtime + pa_delay_ns;
    item.sample = pa_fixed ? pa_fixed_value : {12'(quantise12(z_q)), 12'(quantise12(z_i))};
    if (pa_enable) begin
      pa_queue.push_back(item);
    end
  endfunction

  // Adaptation model. Observations pair with departures by count: pair P takes departure
  // P - INTEGER, counted from the core reset, as long as no observation was lost.
  logic [23:0] departures_all [$];
  logic [23:0] obs_model_queue [$];
  int pairs_modelled = 0;
  logic [23:0] model_prev_f = '0;
  bit model_valid = 1'b0;
  bit model_hold = 1'b0;
  bit touched [3][256] = '{default: '{default: '0}};
  bit model_skip [3] = '{default: '0};
  longint error_energy = 0;

  // Secant terms of first hits after a commit: tap, dG I, dG Q, dq I, dq Q, one word each
  bit record_terms = 1'b0;
  longint secant_log [$];

  // Estimator sums of one capture block. The newer neighbour of a pair is in the history
  // only if it left before the pair was made, so the model must catch up before more leave.
  bit estimate_record = 1'b0;
  int estimate_pairs = 0;
  longint estimate_corr_i = 0;
  longint estimate_corr_q = 0;
  longint estimate_fi_power = 0;
  longint estimate_side = 0;
  longint estimate_center = 0;

  function automatic void estimate_clear();
    estimate_pairs = 0;
    estimate_corr_i = 0;
    estimate_corr_q = 0;
    estimate_fi_power = 0;
    estimate_side = 0;
    estimate_center = 0;
  endfunction

  function automatic void estimate_pair(logic [25:0] fi, logic [23:0] z, int d);
    longint fi_i = field({6'd0, fi}, 0, 13);
    longint fi_q = field({6'd0, fi}, 13, 13);
    longint r_i = field(departures_all[d], 0, 12);
    longint r_q = field(departures_all[d], 12, 12);
    longint z8_i = field(z, 0, 12) >>> 4;
    longint z8_q = field(z, 12, 12) >>> 4;
    if (departures_all.size() - 1 - d > 61) begin
      return;
    end
    estimate_pairs++;
    estimate_corr_i += r_i * fi_i + r_q * fi_q;
    estimate_corr_q += r_q * fi_i - r_i * fi_q;
    estimate_fi_power += fi_i * fi_i + fi_q * fi_q;
    estimate_center += z8_i * (r_i >>> 4) + z8_q * (r_q >>> 4);
    if (d + 1 < departures_all.size()) begin
      longint side_i = (longint'(field(departures_all[d + 1], 0, 12)) - field(departures_all[d - 1], 0, 12)) >>> 4;
      longint side_q = (longint'(field(departures_all[d + 1], 12, 12)) - field(departures_all[d - 1], 12, 12)) >>> 4;
      estimate_side += z8_i * side_i + z8_q * side_q;
    end
  endfunction

  // GAIN_PHASE after a block with ALIGN_EN: c = sat_16((R * 4096) / P_fi), rounded toward zero
  function automatic logic [31:0] estimate_gain_phase(logic [31:0] held);
    if (estimate_fi_power == 0) begin
      return held;
    end
    return gain_word(sat((estimate_corr_i * 4096) / estimate_fi_power, 16), sat((estimate_corr_q * 4096) / estimate_fi_power, 16));
  endfunction

  // One step of FRACTION by 16, carrying into INTEGER, which stops at 0 and 61
  function automatic logic [31:0] fraction_step(logic [31:0] delay, bit up);
    int integer_delay = int'(delay[5:0]);
    int fraction = int'(delay[15:8]);
    if (up) begin
      fraction += 16;
      if (fraction > 255 && integer_delay == 0) begin
        return delay;
      end
      if (fraction > 255) begin
        fraction -= 256;
        integer_delay--;
      end
    end else begin
      fraction -= 16;
      if (fraction < 0 && integer_delay == 61) begin
        return delay;
      end
      if (fraction < 0) begin
        fraction += 256;
        integer_delay++;
      end
    end
    return {16'd0, 8'(fraction), 2'd0, 6'(integer_delay)};
  endfunction

  // DELAY after a block with ALIGN_EN: one step towards the stronger side lag when
  // C > 0 and |S| > C >>> 4, up for S >= 0
  function automatic logic [31:0] estimate_delay(logic [31:0] delay);
    longint threshold = estimate_center >>> 4;
    if (estimate_center <= 0 || (estimate_side <= threshold && -estimate_side <= threshold)) begin
      return delay;
    end
    return fraction_step(delay, estimate_side >= 0);
  endfunction

  function automatic void model_pair(logic [23:0] f);
    int integer_delay = (register_model[ADDR_DELAY][5:0] > 6'd61) ? 61 : int'(register_model[ADDR_DELAY][5:0]);
    int fraction = int'(register_model[ADDR_DELAY][15:8]);
    int shift_base = int'(register_model[ADDR_UPDATE_CONTROL][3:0]);
    int d = pairs_modelled - integer_delay;
    logic [23:0] z = aligned(f, model_prev_f, fraction, register_model[ADDR_GAIN_PHASE]);
    logic [25:0] fi = interpolated(f, model_prev_f, fraction);
    logic [23:0] e = '0;
    pairs_modelled++;
    model_prev_f = f;
    if (!model_valid || d < 2 || d >= departures_all.size()) begin
      return;
    end
    e = error_of(departures_all[d], z);
    error_energy += longint'(field(e, 0, 12)) * field(e, 0, 12) + longint'(field(e, 12, 12)) * field(e, 12, 12);
    if (estimate_record) begin
      estimate_pair(fi, z, d);
    end
    if (!register_model[ADDR_CONTROL][0]) begin
      return;
    end
    for (int k = 0; k < 3; k++) begin
      logic [23:0] r_k = departures_all[d - k];
      int b = bin_of(field(r_k, 0, 12), field(r_k, 12, 12));
      logic [31:0] g = shadow[k][b];
      logic [31:0] c = count_table[k][b];
      if (model_skip[k]) begin
        continue;
      end
      if (record_terms && c[7:0] == 8'd0 && live[k][b] != g) begin
        logic [23:0] q = projection(e, r_k);
        secant_log.push_back(k);
        secant_log.push_back(longint'(field(live[k][b], 0, 14)) - field(g, 0, 14));
        secant_log.push_back(longint'(field(live[k][b], 16, 14)) - field(g, 16, 14));
        secant_log.push_back(longint'(field(q, 0, 12)) - field(c, 8, 12));
        secant_log.push_back(longint'(field(q, 12, 12)) - field(c, 20, 12));
      end
      update_rule(g, c, live[k][b], register_model[ADDR_SLOPE0 + k], projection(e, r_k), shift_base);
      shadow[k][b] = g;
      count_table[k][b] = c;
      touched[k][b] = 1'b1;
    end
  endfunction

  // Slope that a block with terms first to last of a tap loads, or the slope held
  function automatic int secant_count(int tap);
    int terms = 0;
    for (int index = 0; index < secant_log.size(); index += 5) begin
      terms += (secant_log[index] == tap) ? 1 : 0;
    end
    return terms;
  endfunction

  function automatic logic [31:0] secant_slope(int tap, int first, int last, logic [31:0] held);
    longint num_i = 0;
    longint num_q = 0;
    longint den = 0;
    longint slope_i = 0;
    longint slope_q = 0;
    int term = 0;
    for (int index = 0; index < secant_log.size(); index += 5) begin
      longint dg_i = secant_log[index + 1];
      longint dg_q = secant_log[index + 2];
      longint dq_i = secant_log[index + 3];
      longint dq_q = secant_log[index + 4];
      if (secant_log[index] != tap) begin
        continue;
      end
      term++;
      if (term <= first || term > last) begin
        continue;
      end
      num_i += dg_i * dq_i + dg_q * dq_q;
      num_q += dg_q * dq_i - dg_i * dq_q;
      den += dq_i * dq_i + dq_q * dq_q;
    end
    if (last - first < 16 || den == 0) begin
      return held;
    end
    slope_i = -(num_i * 4096) / den;
    slope_q = -(num_q * 4096) / den;
    if (sat(slope_i, 16) <= 0) begin
      return held;
    end
    return gain_word(sat(slope_i, 16), sat(slope_q, 16));
  endfunction

  task automatic check_secant_slopes(logic [31:0] slopes [3]);
    for (int k = 0; k < 3; k++) begin
      int terms = secant_count(k);
      bit found = 1'b0;
      for (int cut = 0; cut <= terms && !found; cut++) begin
        logic [31:0] after_cut = secant_slope(k, cut, terms, UNITY);
        logic [31:0] before_cut = secant_slope(k, 0, cut, UNITY);
        found = slopes[k] === (after_cut != UNITY ? after_cut : before_cut);
      end
      $display("secant: tap %0d SLOPE %h from %0d terms, model %h for the whole burst", k, slopes[k], terms,
               secant_slope(k, 0, terms, UNITY));
      check_count++;
      if (!found) begin
        fail($sformatf("SLOPE%0d reads %h, which no cut of its %0d secant terms gives", k, slopes[k], terms));
      end
      register_model[ADDR_SLOPE0 + k] = slopes[k];
    end
  endtask

  function automatic void model_catch_up();
    while (!model_hold && obs_model_queue.size() > 0) begin
      model_pair(obs_model_queue.pop_front());
    end
  endfunction

  // Commit: every bin with a nonzero count swaps its live and shadow words and clears the count
  function automatic void commit_model();
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < 256; b++) begin
        if (count_table[k][b][7:0] != 8'd0) begin
          logic [31:0] old_live = live[k][b];
          live[k][b] = shadow[k][b];
          shadow[k][b] = old_live;
          count_table[k][b][7:0] = 8'd0;
        end
        live_pending[k][b] = 1'b0;
      end
    end
  endfunction

  always @(negedge core_rst_n) begin
    core_in_reset = 1'b1;
    departures_all.delete();
    obs_model_queue.delete();
    pa_queue.delete();
    pairs_modelled = 0;
    model_valid = 1'b0;
    init_running = 1'b1;
    reset_assert_cycle = core_cycle;
    tx_queue.delete();
    departed.delete();
    clear_history();
    tables_after_init();
    out_held = 1'b0;
    registers_after_reset();
  end

  always @(posedge core_rst_n) begin
    reset_release_cycle = core_cycle;
  end

  // Transmit monitor, at every core_clk edge
  always @(posedge core_clk) begin
    logic [27:0] y;
    bit expected_valid;
    core_cycle++;
    if (core_in_reset) begin
      if (core_cycle > reset_assert_cycle + 1) begin
        check_count++;
        if (tx_in_ready !== 1'b0) begin
          fail("tx_in_ready is not low while the core is in reset");
        end
        if (tx_out_valid !== 1'b0) begin
          fail("tx_out_valid is not low after the first edge of a core reset");
        end
      end
      if (core_rst_n) begin
        core_in_reset = 1'b0;
      end
    end else if (init_running) begin
      if (tx_out_valid !== 1'b0) begin
        fail("tx_out_valid is high during init");
      end
      if (tx_in_ready === 1'b1) begin
        init_running = 1'b0;
        check_count++;
        if (core_cycle - reset_release_cycle < INIT_CYCLES) begin
          fail($sformatf("tx_in_ready rose %0d cycles after the core reset ended, before init can have written the tables",
                         core_cycle - reset_release_cycle));
        end
      end else if (tx_in_ready !== 1'b0) begin
        fail("tx_in_ready is unknown during init");
      end
    end
    if (!core_in_reset && !init_running) begin
      if ($isunknown(tx_in_ready) || $isunknown(tx_out_valid)) begin
        fail("tx_in_ready or tx_out_valid is unknown");
      end

      // Output side: a sample shows from LATENCY edges after its accept, or from the edge that took the one before
      expected_valid = tx_queue.size() > 0 && core_cycle - 1 - tx_queue[0].accept_cycle >= LATENCY;
      check_count++;
      if (tx_out_valid !== expected_valid) begin
        fail($sformatf("tx_out_valid is %b, expected %b (%0d samples in flight, oldest accepted at cycle %0d)",
                       tx_out_valid, expected_valid, tx_queue.size(),
                       tx_queue.size() > 0 ? tx_queue[0].accept_cycle : -1));
      end
      y = {tx_out_q, tx_out_i};
      if (out_held && tx_out_valid === 1'b1 && y !== out_held_data) begin
        fail("tx_out data changed while a sample waited for tx_out_ready");
      end
      out_held = 1'b0;
      if (tx_out_valid === 1'b1 && tx_queue.size() > 0) begin
        if (tx_queue[0].first_seen < 0) begin
          int latency;
          latency = core_cycle - 1 - tx_queue[0].accept_cycle;
          tx_queue[0].first_seen = core_cycle;
          if (last_departure_cycle <= tx_queue[0].accept_cycle + LATENCY) begin
            max_latency = latency > max_latency ? latency : max_latency;
            min_latency = latency < min_latency ? latency : min_latency;
          end
          if (tx_queue[0].accept_cycle >= settled_first && tx_queue[0].accept_cycle <= settled_last) begin
            settled_min = (settled_seen == 0 || latency < settled_min) ? latency : settled_min;
            settled_max = (settled_seen == 0 || latency > settled_max) ? latency : settled_max;
            settled_seen++;
            settled_late += (latency != LATENCY) ? 1 : 0;
          end
        end
        if (tx_out_ready === 1'b1) begin
          tx_entry_t entry;
          entry = tx_queue.pop_front();
          check_count++;
          if (!output_matches(entry, y)) begin
            fail($sformatf("tx_out sample %0d is i=%0d q=%0d, expected i=%0d q=%0d (x i=%0d q=%0d, %0d choices)",
                           departure_count, field({4'd0, y}, 0, 14), field({4'd0, y}, 14, 14),
                           field({4'd0, entry.expected[0]}, 0, 14), field({4'd0, entry.expected[0]}, 14, 14),
                           field(entry.x, 0, 12), field(entry.x, 12, 12), entry.options));
          end
          if (expected_directed.size() > 0) begin
            logic [27:0] directed_y;
            directed_y = expected_directed.pop_front();
            if (y !== directed_y) begin
              fail($sformatf("tx_out is %h, the directed case gives %h", y, directed_y));
            end
          end
          departure_count++;
          last_departure_cycle = core_cycle;
          departed.push_front(entry.x);
          departures_all.push_back(entry.x);
          if (departed.size() > 64) begin
            void'(departed.pop_back());
          end
          power_amplifier(y);
        end else begin
          out_held = 1'b1;
          out_held_data = y;
        end
      end

      // Input side
      if (tx_in_valid === 1'b1 && tx_in_ready === 1'b1) begin
        tx_entry_t entry;
        entry = entry_of({tx_in_q, tx_in_i});
        entry.accept_cycle = core_cycle;
        entry.first_seen = -1;
        tx_queue.push_back(entry);
        accept_count++;
        if (first_accept_cycle < 0) begin
          first_accept_cycle = core_cycle;
        end
        last_accept_cycle = core_cycle;
      end
    end
  end

  // Transmit source
  int  tx_mode = 0;
  bit  tx_run = 1'b0;
  int  tx_valid_percent = 100;
  int  tx_radius = 2047;
  real tx_state_i = 0.0;
  real tx_state_q = 0.0;
  real tx_pole = 0.99;
  logic [23:0] tx_directed [$];

  localparam int TX_UNIFORM = 0;
  localparam int TX_LOWPASS = 1;
  localparam int TX_DIRECTED = 2;

  function automatic logic [23:0] next_sample();
    int x_i = 0;
    int x_q = 0;
    if (tx_mode == TX_DIRECTED) begin
      return tx_directed.pop_front();
    end
    if (tx_mode == TX_LOWPASS) begin
      real scale = real'(tx_radius) * 0.45 * $sqrt(1.0 - tx_pole * tx_pole);
      tx_state_i = tx_pole * tx_state_i + scale * random_gauss();
      tx_state_q = tx_pole * tx_state_q + scale * random_gauss();
      x_i = quantise12(tx_state_i);
      x_q = quantise12(tx_state_q);
      while (x_i * x_i + x_q * x_q > tx_radius * tx_radius) begin
        x_i = x_i * 7 / 8;
        x_q = x_q * 7 / 8;
      end
      return {12'(x_q), 12'(x_i)};
    end
    do begin
      x_i = random_range(-tx_radius - 1, tx_radius);
      x_q = random_range(-tx_radius - 1, tx_radius);
    end while (tx_radius < 2047 && x_i * x_i + x_q * x_q > tx_radius * tx_radius);
    return {12'(x_q), 12'(x_i)};
  endfunction

  always @(posedge core_clk) begin
    if (tx_in_valid !== 1'b1 || tx_in_ready === 1'b1) begin
      bit more;
      more = tx_run && (tx_mode != TX_DIRECTED || tx_directed.size() > 0);
      if (more && chance(tx_valid_percent)) begin
        logic [23:0] x;
        x = next_sample();
        tx_in_valid <= 1'b1;
        tx_in_i <= x[11:0];
        tx_in_q <= x[23:12];
      end else begin
        tx_in_valid <= 1'b0;
        tx_in_i <= 12'(random32());
        tx_in_q <= 12'(random32());
      end
    end
  end

  // Receiver of tx_out
  int ready_stall_percent = 0;
  int ready_stall_max = 1;
  int ready_stall_left = 0;
  bit ready_hold_low = 1'b0;

  always @(posedge core_clk) begin
    if (ready_hold_low) begin
      tx_out_ready <= 1'b0;
    end else if (ready_stall_left > 0) begin
      ready_stall_left--;
      tx_out_ready <= 1'b0;
    end else if (ready_stall_percent > 0 && chance(ready_stall_percent)) begin
      ready_stall_left = random_range(0, ready_stall_max - 1);
      tx_out_ready <= 1'b0;
    end else begin
      tx_out_ready <= 1'b1;
    end
  end

  // Observation source: the amplifier's output, or a list of samples
  bit obs_from_list = 1'b0;

  always @(posedge obs_clk) begin
    logic [23:0] sample;
    bit send;
    send = 1'b0;
    if (obs_from_list) begin
      if (obs_list.size() > 0) begin
        sample = obs_list.pop_front();
        send = 1'b1;
      end
    end else begin
      if (pa_queue.size() > 0 && pa_queue[0].due_ns <= $realtime) begin
        obs_item_t item;
        item = pa_queue.pop_front();
        sample = item.sample;
        send = 1'b1;
      end
    end
    obs_valid <= send;
    if (send) begin
      obs_i <= sample[11:0];
      obs_q <= sample[23:12];
      last_obs_sent = sample;
      obs_model_queue.push_back(sample);
      obs_sent++;
    end else begin
      obs_i <= 12'(random32());
      obs_q <= 12'(random32());
    end
  end

  // Uplink: ul_out shows ul_in two edges later
  bit ul_run = 1'b1;
  logic [65:0] ul_seen [3] = '{default: '0};
  logic [65:0] ul_rose = '0;
  logic [65:0] ul_fell = '0;
  logic [65:0] ul_previous = '0;
  int ul_checked = 0;
  int ul_walk = 0;

  always @(posedge core_clk) begin
    logic [65:0] out_now;
    out_now = {ul_out_valid, ul_out_frame, ul_out_i0, ul_out_q0, ul_out_i1, ul_out_q1};
    if (core_rst_n && core_cycle > reset_release_cycle + 4 && core_cycle > reset_assert_cycle + 4) begin
      check_count++;
      ul_checked++;
      if (out_now !== ul_seen[1]) begin
        fail($sformatf("ul_out is %h, expected %h from two cycles before", out_now, ul_seen[1]));
      end
      ul_rose |= out_now & ~ul_previous;
      ul_fell |= ~out_now & ul_previous;
    end
    ul_previous = out_now;
    ul_seen[1] = ul_seen[0];
    ul_seen[0] = {ul_in_valid, ul_in_frame, ul_in_i0, ul_in_q0, ul_in_i1, ul_in_q1};
    if (ul_run) begin
      logic [65:0] next;
      next = {random32(), random32(), random32()};
      if (ul_walk > 0) begin
        next = 66'd1 << (ul_walk % 66);
        if ((ul_walk / 66) % 2 == 1) begin
          next = ~next;
        end
        ul_walk++;
      end
      {ul_in_valid, ul_in_frame, ul_in_i0, ul_in_q0, ul_in_i1, ul_in_q1} <= next;
    end
  end

  // Register port

  function automatic void registers_after_reset();
    register_model[ADDR_ID] = ID_VALUE;
    register_model[ADDR_CONTROL] = 0;
    register_model[ADDR_COMMAND] = 0;
    register_model[ADDR_STATUS] = 0;
    register_model[ADDR_BLOCK_LENGTH] = 4096;
    register_model[ADDR_UPDATE_CONTROL] = 12;
    register_model[ADDR_DELAY] = 0;
    register_model[ADDR_GAIN_PHASE] = UNITY;
    register_model[ADDR_SLOPE0] = UNITY;
    register_model[ADDR_SLOPE0 + 1] = UNITY;
    register_model[ADDR_SLOPE0 + 2] = UNITY;
    register_model[ADDR_TABLE_SELECT] = 0;
    register_model[ADDR_TABLE_DATA] = 0;
    register_model[ADDR_ERROR_POWER] = 0;
    register_mask = '{32'h0, 32'h0000_000F, 32'h0, 32'h0, 32'h0000_FFFF, 32'h0000_000F, 32'h0000_FF3F,
                      32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FF0F, 32'h0, 32'h0};
  endfunction

  // An acknowledge must answer a request, and none is given while the front end is in reset
  always @(posedge reg_clk) begin
    reg_edges++;
    if (!reg_rst_n) begin
      if (reg_edges > reg_reset_edge + 1) begin
        check_count++;
        if (reg_ack !== 1'b0) begin
          fail("reg_ack is not low while reg_rst_n is low");
        end
      end
    end else if (!reg_in_reset) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end
      if (reg_ack === 1'b1 && !reg_expect_ack) begin
        fail("reg_ack is high with no request waiting for it");
      end
    end
    if (reg_rst_n) begin
      reg_in_reset = 1'b0;
    end
  end

  // The host's port logic shares reg_rst_n, so its request falls with it
  always @(negedge reg_rst_n) begin
    reg_req_command = 1'b0;
    reg_req = 1'b0;
    reg_in_reset = 1'b1;
    reg_reset_edge = reg_edges;
  end

  // Stream state and table snapshots of the stream checks
  localparam int EVENT_WRITE = 0;
  localparam int EVENT_COMMIT = 1;
  logic [31:0] saved_live [3][256] = '{default: '{default: '0}};
  logic [31:0] saved_shadow [3][256] = '{default: '{default: '0}};
  logic [31:0] saved_count [3][256] = '{default: '{default: '0}};

  // Tasks with timing live in a class, so that the simulators keep them as calls
  class bench_runs;

    // One four-phase transfer, with done clear when a reg_clk reset ended it
    static task reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                                output logic [31:0] rdata, output bit done);
      int edges = 0;
      int start_cycle = 0;
      done = 1'b0;
      rdata = '0;
      @(posedge reg_clk);
      while (!reg_rst_n) begin
        @(posedge reg_clk);
      end
      start_cycle = core_cycle;
      reg_addr_command = address;
      reg_we_command = write;
      reg_wdata_command = data;
      reg_req_command = 1'b1;
      reg_expect_ack = 1'b1;
      do begin
        @(posedge reg_clk);
        edges++;
        if (edges > 2000) begin
          fail($sformatf("no reg_ack for a %s of address %02h", write ? "write" : "read", address));
          break;
        end
      end while (reg_ack !== 1'b1 && reg_rst_n);
      if (reg_rst_n && reg_ack === 1'b1) begin
        rdata = reg_rdata;
        done = 1'b1;
        check_count++;
        if (address != ADDR_TABLE_DATA && !core_in_reset && !init_running && reg_edges - reg_reset_edge > 8
            && core_cycle - reset_release_cycle > 400 && edges > 10) begin
          fail($sformatf("reg_ack rose %0d reg_clk edges after reg_req was first sampled, at most 8 allowed", edges - 2));
        end
        if (write && rdata !== 32'd0) begin
          fail($sformatf("a write returned reg_rdata %h", rdata));
        end
      end
      reg_req_command = 1'b0;
      reg_addr_command = 8'(random32());
      reg_wdata_command = random32();
      edges = 0;
      do begin
        @(posedge reg_clk);
        edges++;
        if (edges > 2000) begin
          fail("reg_ack did not fall after reg_req fell");
          break;
        end
      end while (reg_ack !== 1'b0);
      if (done && reg_rst_n && edges > 4) begin
        fail($sformatf("reg_ack fell %0d reg_clk edges after reg_req fell, at most 2 allowed", edges - 2));
      end
      reg_expect_ack = 1'b0;
      reg_transfer_cycles = core_cycle - start_cycle;
    endtask

    static task reg_write(logic [7:0] address, logic [31:0] data);
      logic [31:0] ignored = '0;
      bit done = 1'b0;
      model_catch_up();
      reg_transfer(1'b1, address, data, ignored, done);
      if (address < REGISTER_COUNT) begin
        register_model[address] = (data & register_mask[address]) | (register_model[address] & ~register_mask[address]);
      end
    endtask

    static task reg_read(logic [7:0] address, output logic [31:0] data);
      bit done = 1'b0;
      reg_transfer(1'b0, address, 32'd0, data, done);
    endtask

    static task expect_register(logic [7:0] address, logic [31:0] expected, string what);
      logic [31:0] value = '0;
      reg_read(address, value);
      check_count++;
      if (value !== expected) begin
        fail($sformatf("%s: register %02h reads %h, expected %h", what, address, value, expected));
      end
    endtask

    // STATUS with nothing pending: INIT_DONE, and BLOCK_SEEN from the block that starts after a reset
    static task expect_status_idle(string what);
      logic [31:0] value = '0;
      reg_read(ADDR_STATUS, value);
      check_count++;
      if ((value & ~32'h0000_0008) !== 32'd1) begin
        fail($sformatf("%s: STATUS reads %h, expected INIT_DONE and at most BLOCK_SEEN", what, value));
      end
    endtask

    static task set_control(logic [3:0] bits);
      reg_write(ADDR_CONTROL, {28'd0, bits});
    endtask

    // Table access through TABLE_SELECT and TABLE_DATA

    static task select_table(int tap, int table_index, int bin);
      reg_write(ADDR_TABLE_SELECT, {16'd0, 8'(bin), 4'd0, 2'(table_index), 2'(tap)});
    endtask

    static task table_read(int tap, int table_index, int bin, output logic [31:0] word);
      select_table(tap, table_index, bin);
      reg_read(ADDR_TABLE_DATA, word);
    endtask

    // Host writes to a live word open a window in which a sample may see either word
    static task table_write_words(int tap, int table_index, int first_bin, logic [31:0] words [$]);
      select_table(tap, table_index, first_bin);
      foreach (words[index]) begin
        int b = (first_bin + index) % 256;
        if (table_index == TABLE_LIVE) begin
          live_next[tap][b] = words[index];
          live_pending[tap][b] = 1'b1;
          repeat (2) @(posedge core_clk);
        end
        reg_write(ADDR_TABLE_DATA, words[index]);
        if (table_index == TABLE_LIVE) begin
          repeat (LATENCY) @(posedge core_clk);
          live[tap][b] = words[index];
          live_pending[tap][b] = 1'b0;
        end else if (table_index == TABLE_SHADOW) begin
          shadow[tap][b] = words[index];
        end else begin
          count_table[tap][b] = words[index];
        end
      end
    endtask

    static task table_write(int tap, int table_index, int bin, logic [31:0] word);
      logic [31:0] words [$];
      words.push_back(word);
      table_write_words(tap, table_index, bin, words);
    endtask

    static function logic [31:0] random_gain(int spread, int centre);
      int g_i = centre + random_range(-spread, spread);
      int g_q = random_range(-spread, spread);
      if (chance(3)) begin
        g_i = chance(50) ? 8191 : -8192;
      end
      return gain_word(sat(g_i, 14), sat(g_q, 14));
    endfunction

    // Random nonzero live tables over a range of bins, and the same words in the shadow if asked
    static task write_random_tables(int first_bin, int last_bin, bit with_shadow);
      for (int k = 0; k < 3; k++) begin
        logic [31:0] words [$];
        for (int b = first_bin; b <= last_bin; b++) begin
          logic [31:0] word = (k == 0) ? random_gain(1200, 4096) : random_gain(500, 0);
          if (word == 0) begin
            word = gain_word(1, 0);
          end
          words.push_back(word);
        end
        table_write_words(k, TABLE_LIVE, first_bin, words);
        if (with_shadow) begin
          table_write_words(k, TABLE_SHADOW, first_bin, words);
        end
      end
    endtask

    // Commit, with a window in which every swapped live word may be old or new
    static task commit_tables();
      logic [31:0] status = '0;
      int polls = 0;
      model_catch_up();
      for (int k = 0; k < 3; k++) begin
        for (int b = 0; b < 256; b++) begin
          if (count_table[k][b][7:0] != 8'd0) begin
            live_next[k][b] = shadow[k][b];
            live_pending[k][b] = 1'b1;
          end
        end
      end
      repeat (2) @(posedge core_clk);
      reg_write(ADDR_COMMAND, 32'd1);
      do begin
        reg_read(ADDR_STATUS, status);
        polls++;
      end while (status[1] === 1'b1 && polls < 100);
      check_count++;
      if (status[1] !== 1'b0) begin
        fail("COMMIT_BUSY stays set");
      end
      repeat (LATENCY) @(posedge core_clk);
      commit_model();
    endtask

    // Traffic tasks

    static task wait_cycles(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    static task drain_transmit();
      int waited = 0;
      tx_run = 1'b0;
      do begin
        @(posedge core_clk);
        waited++;
      end while ((tx_in_valid === 1'b1 || tx_queue.size() > 0) && waited < 5000);
      if (waited >= 5000) begin
        fail("transmit path did not drain");
      end
    endtask

    static task send_directed(logic [23:0] samples [$]);
      tx_mode = TX_DIRECTED;
      tx_directed = samples;
      tx_run = 1'b1;
      while (tx_directed.size() > 0) begin
        @(posedge core_clk);
      end
      drain_transmit();
    endtask

    static task wait_obs_idle();
      int waited = 0;
      while ((obs_list.size() > 0 || pa_queue.size() > 0) && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      wait_cycles(60);
    endtask

    // Reset tasks

    static task boot();
      obs_phase_ns = real'(random_range(0, 999)) * period_ns / 1000.0;
      core_rst_command = 1'b0;
      obs_rst_command = 1'b0;
      reg_rst_command = 1'b0;
      tables_after_init();
      registers_after_reset();
      clear_history();
      #(RESET_NS + real'(random_range(0, 100)));
      fork
        begin
          #(real'(random_range(0, 300)));
          core_rst_command = 1'b1;
        end
        begin
          #(real'(random_range(0, 300)));
          obs_rst_command = 1'b1;
        end
        begin
          #(real'(random_range(0, 300)));
          reg_rst_command = 1'b1;
        end
      join
      wait_init();
    endtask

    static task wait_init();
      int waited = 0;
      while ((core_in_reset || init_running) && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 2000) begin
        fail("init did not end");
      end
    endtask

    static task wait_blocks(int blocks);
      logic [31:0] status = '0;
      int start = 0;
      int polls = 0;
      reg_read(ADDR_STATUS, status);
      start = int'(status[31:16]);
      do begin
        wait_cycles(40);
        reg_read(ADDR_STATUS, status);
        polls++;
      end while (int'(status[31:16]) - start < blocks && polls < 400);
      if (polls >= 400) begin
        fail($sformatf("BLOCK_COUNT stays at %0d (STATUS %h) with %0d observations sent and %0d samples out", status[31:16], status, obs_sent,
                       departure_count));
      end
    endtask

    // Runs

    static task run_registers();
      logic [31:0] value = '0;
      logic [31:0] select = '0;
      watchdog_ns = 1.5e6;
      check_model_cases();
      boot();

      // Reset values, and TABLE_DATA reading live tap 0 bin 0
      for (int address = 0; address < REGISTER_COUNT; address++) begin
        if (address == ADDR_STATUS) begin
          expect_status_idle("reset value");
        end else begin
          expect_register(8'(address), address == ADDR_TABLE_DATA ? UNITY : register_model[address], "reset value");
        end
      end
      expect_register(ADDR_TABLE_SELECT, 32'h0000_0100, "TABLE_DATA read moves the bin");

      // Write and read back, reserved fields read 0
      for (int round = 0; round < 6; round++) begin
        for (int address = 0; address < REGISTER_COUNT; address++) begin
          logic [31:0] data = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'd0 : random32();
          if (address == ADDR_COMMAND || address == ADDR_TABLE_DATA) begin
            continue;
          end
          if (address == ADDR_TABLE_SELECT) begin
          end
          if (address == ADDR_BLOCK_LENGTH) begin
            data[15:0] = 16'(random_range(64, 65535));
          end
          if (address == ADDR_DELAY) begin
            data[5:0] = 6'(random_range(0, 61));
          end
          reg_write(8'(address), data);
        end
        for (int address = 0; address < REGISTER_COUNT; address++) begin
          if (address == ADDR_TABLE_DATA) begin
            continue;
          end
          if (address == ADDR_STATUS) begin
          expect_status_idle("read-back");
        end else begin
          expect_register(8'(address), register_model[address], "read-back");
        end
        end
      end
      set_control(4'd0);

      // Values that act as another
      reg_write(ADDR_BLOCK_LENGTH, 32'd5);
      expect_register(ADDR_BLOCK_LENGTH, 32'd64, "BLOCK_LENGTH written below 64");
      reg_write(ADDR_DELAY, 32'h0000_803F);
      expect_register(ADDR_DELAY, 32'h0000_803D, "DELAY written with INTEGER 63");
      reg_write(ADDR_DELAY, 32'd0);
      reg_write(ADDR_BLOCK_LENGTH, 32'd4096);

      // Unmapped addresses read 0 and ignore writes
      for (int round = 0; round < 40; round++) begin
        logic [7:0] address = (round == 0) ? 8'h0E : (round == 1) ? 8'hFF : 8'(random_range(14, 255));
        reg_write(address, random32());
        expect_register(address, 32'd0, "unmapped address");
      end
      for (int address = 0; address < REGISTER_COUNT; address++) begin
        if (address == ADDR_STATUS || address == ADDR_TABLE_DATA || address == ADDR_ERROR_POWER) begin
          continue;
        end
        expect_register(8'(address), register_model[address], "after unmapped writes");
      end

      // Every table, tap 3 acting as tap 2, and the bin moving on and wrapping
      for (int k = 0; k < 3; k++) begin
        for (int t = 0; t < 3; t++) begin
          logic [31:0] words [$];
          int first = random_range(0, 255);
          for (int index = 0; index < 4; index++) begin
            words.push_back(t == TABLE_COUNT ? random32() : random_gain(8192, 0));
          end
          table_write_words(k, t, first, words);
          select_table(k, t, first);
          foreach (words[index]) begin
            expect_register(ADDR_TABLE_DATA, words[index], $sformatf("table %0d of tap %0d", t, k));
          end
          expect_register(ADDR_TABLE_SELECT, {16'd0, 8'(first + 4), 4'd0, 2'(t), 2'(k)}, "bin after four accesses");
        end
      end
      select_table(3, TABLE_SHADOW, 255);
      reg_write(ADDR_TABLE_DATA, 32'h1234_0567);
      shadow[2][255] = 32'h1234_0567;
      expect_register(ADDR_TABLE_SELECT, 32'h0000_0007, "TABLE_SELECT after an access at bin 255 of tap 3");
      table_read(2, TABLE_SHADOW, 255, value);
      check_count++;
      if (value !== 32'h1234_0567) begin
        fail("tap 3 does not act as tap 2");
      end
      select_table(1, 3, 17);
      reg_write(ADDR_TABLE_DATA, 32'h0055_5501);
      count_table[1][17] = 32'h0055_5501;
      table_read(1, TABLE_COUNT, 17, value);
      check_count++;
      if (value !== 32'h0055_5501) begin
        fail("table 3 does not act as the count table");
      end

      // Commit swaps live and shadow words where the count is not zero, and clears the count
      for (int k = 0; k < 3; k++) begin
        logic [31:0] counts [$];
        write_shadow_range(k, 40, 47);
        for (int b = 40; b < 48; b++) begin
          counts.push_back(count_word(b % 3 == 0 ? 0 : random_range(1, 255), random_range(-2048, 2047), random_range(-2048, 2047)));
        end
        table_write_words(k, TABLE_COUNT, 40, counts);
      end
      tx_mode = TX_UNIFORM;
      tx_run = 1'b1;
      commit_tables();
      drain_transmit();
      for (int k = 0; k < 3; k++) begin
        for (int t = 0; t < 3; t++) begin
          select_table(k, t, 40);
          for (int b = 40; b < 48; b++) begin
            expect_register(ADDR_TABLE_DATA, t == TABLE_LIVE ? live[k][b] : t == TABLE_SHADOW ? shadow[k][b] : count_table[k][b],
                            $sformatf("table %0d of tap %0d bin %0d after a commit", t, k, b));
          end
        end
      end
      expect_register(ADDR_COMMAND, 32'd0, "COMMAND reads 0");

      // FIFO overflow: a fast observation clock fills the FIFO
      obs_from_list = 1'b1;
      for (int index = 0; index < 400; index++) begin
        obs_list.push_back(24'(random32()));
      end
      obs_half_ns = period_ns / 6.0;
      begin
        int start_cycle = core_cycle;
        int start_sent = obs_sent;
        wait_obs_idle();
        $display("overflow: %0d observations in %0d core cycles", obs_sent - start_sent, core_cycle - start_cycle);
      end
      obs_half_ns = period_ns / 2.0;
      wait_cycles(100);
      reg_read(ADDR_STATUS, value);
      check_count++;
      if (value[2] !== 1'b1) begin
        fail("FIFO_OVERFLOW is not set after the observation FIFO overflowed");
      end
      wait_cycles(100);
      reg_read(ADDR_STATUS, value);
      check_count++;
      if (value[2] !== 1'b1) begin
        fail("FIFO_OVERFLOW is not sticky");
      end
      check_count++;
      if (value[4] !== 1'b1) begin
        fail("PAIRING_LOST is not set after the observation FIFO overflowed");
      end
      reg_write(ADDR_COMMAND, 32'd2);
      reg_read(ADDR_STATUS, value);
      check_count++;
      if (value[2] !== 1'b0 || value[4] !== 1'b1) begin
        fail($sformatf("STATUS after CLEAR_OVERFLOW is %h", value));
      end
      reg_write(ADDR_COMMAND, 32'd8);
      expect_status_idle("STATUS after CLEAR_PAIRING_LOST");

      // 64 samples out with no observation lose the pairing too
      tx_mode = TX_UNIFORM;
      tx_run = 1'b1;
      wait_cycles(80);
      drain_transmit();
      reg_read(ADDR_STATUS, value);
      check_count++;
      if (value[4] !== 1'b1) begin
        fail("PAIRING_LOST is not set after 64 samples went out with no observation");
      end
      reg_write(ADDR_COMMAND, 32'd8);

      // A block of paired samples sets BLOCK_SEEN and moves BLOCK_COUNT
      reg_write(ADDR_BLOCK_LENGTH, 64);
      pa_delay_ns = 4.0 * period_ns;
      obs_from_list = 1'b0;
      pa_enable = 1'b1;
      tx_run = 1'b1;
      wait_cycles(300);
      quiet();
      pa_enable = 1'b0;
      reg_read(ADDR_STATUS, value);
      check_count++;
      if (value[3] !== 1'b1 || value[31:16] == 16'd0) begin
        fail($sformatf("STATUS after 300 paired samples is %h", value));
      end
      reg_write(ADDR_COMMAND, 32'd4);
      reg_read(ADDR_STATUS, value);
      check_count++;
      if (value[3] !== 1'b0) begin
        fail("CLEAR_BLOCK_SEEN does not clear BLOCK_SEEN");
      end

      // A transfer in the first reg_clk cycle after a reg_clk reset, core registers kept
      reg_write(ADDR_SLOPE0 + 1, 32'h0123_4567);
      reg_reset_alone();
      expect_register(ADDR_SLOPE0 + 1, 32'h0123_4567, "core register after a reg_clk reset");
      expect_register(ADDR_ID, ID_VALUE, "ID after a reg_clk reset");
    endtask

    static task write_shadow_range(int tap, int first_bin, int last_bin);
      logic [31:0] words [$];
      for (int b = first_bin; b <= last_bin; b++) begin
        words.push_back(random_gain(3000, tap == 0 ? 4096 : 0));
      end
      table_write_words(tap, TABLE_SHADOW, first_bin, words);
    endtask

    static task reg_reset_alone();
      logic [31:0] value = '0;
      bit done = 1'b0;
      @(posedge reg_clk);
      #(real'(random_range(1, 39)));
      reg_rst_command = 1'b0;
      #(RESET_NS);
      @(negedge reg_clk);
      reg_rst_command = 1'b1;
      reg_transfer(1'b0, ADDR_ID, 32'd0, value, done);
      check_count++;
      if (value !== ID_VALUE) begin
        fail("first transfer after a reg_clk reset");
      end
    endtask

    static task run_workload();
      logic [31:0] power = '0;
      watchdog_ns = 2.0e6;
      boot();
      write_random_tables(0, 255, 1'b0);
      reg_write(ADDR_BLOCK_LENGTH, 256);
      reg_write(ADDR_UPDATE_CONTROL, 12);
      reg_write(ADDR_DELAY, 12);
      pa_compression = 3.0e-8;
      pa_memory_i = 0.04;
      pa_memory_q = -0.02;
      pa_enable = 1'b1;
      accept_count = 0;
      first_accept_cycle = -1;
      tx_mode = TX_UNIFORM;
      tx_radius = 2047;
      tx_valid_percent = 100;
      tx_run = 1'b1;
      wait_cycles(3000);
      set_control(ADAPT_EN);
      wait_cycles(6000);
      set_control(4'd0);
      reg_read(ADDR_ERROR_POWER, power);
      wait_cycles(3000);
      drain_transmit();
      pa_enable = 1'b0;
      $display("FIGURE tx_samples_per_kcycle %0d", 1000 * accept_count / (last_accept_cycle - first_accept_cycle + 1));
      check_count++;
      if (accept_count != last_accept_cycle - first_accept_cycle + 1) begin
        fail($sformatf("%0d samples accepted in %0d cycles with tx_in_valid and tx_out_ready held high",
                       accept_count, last_accept_cycle - first_accept_cycle + 1));
      end
    endtask

    static task run_stalls();
      logic [23:0] samples [$];
      int writes = 0;
      int count = 0;
      watchdog_ns = 2.0e6;
      boot();

      // Directed cases from the model, right after init so that the history is zero
      $readmemh("tests/cases/transmit_directed.hex", case_words);
      writes = int'(case_words[0]);
      for (int index = 0; index < writes; index++) begin
        logic [31:0] words [$];
        words.push_back(case_words[2 + index * 2]);
        table_write_words(int'(case_words[1 + index * 2][9:8]), TABLE_LIVE, int'(case_words[1 + index * 2][7:0]), words);
      end
      count = int'(case_words[1 + writes * 2]);
      for (int index = 0; index < count; index++) begin
        samples.push_back(case_words[2 + writes * 2 + index * 2][23:0]);
        expected_directed.push_back(case_words[3 + writes * 2 + index * 2][27:0]);
      end
      check_directed_against_model(writes, count);
      tx_valid_percent = 60;
      ready_stall_percent = 20;
      ready_stall_max = 4;
      send_directed(samples);

      // Random tables and traffic with gaps and stalls of every length
      write_random_tables(0, 255, 1'b0);
      tx_mode = TX_UNIFORM;
      for (int phase = 0; phase < 8; phase++) begin
        tx_valid_percent = (phase % 4 == 0) ? 100 : random_range(20, 95);
        ready_stall_percent = (phase % 4 == 1) ? 0 : random_range(5, 60);
        ready_stall_max = random_range(1, 12);
        tx_run = 1'b1;
        wait_cycles(1500);
      end

      // A long stall fills the output buffer and stops tx_in_ready
      tx_valid_percent = 100;
      ready_stall_percent = 0;
      ready_stall_left = 0;
      ready_hold_low = 1'b1;
      wait_cycles(200);
      check_count++;
      if (tx_queue.size() < BUFFER_DEPTH) begin
        fail($sformatf("only %0d samples are held after a long stall", tx_queue.size()));
      end
      settle_after_stall(200);
      drain_transmit();

      // Short stalls, each in a full stream that starts from an empty pipeline
      for (int length = 3; length <= 6; length++) begin
        tx_run = 1'b1;
        wait_cycles(60);
        ready_stall_left = length;
        wait_cycles(length);
        settle_after_stall(length);
        drain_transmit();
      end
    endtask

    // Ends a stall with tx_in_valid held high. Every sample that met the stall holds one
    // of the CREDITS credits and leaves at one per cycle once tx_out_ready is back, so
    // each sample accepted from CREDITS cycles after the stall on must show at LATENCY.
    static task settle_after_stall(int length);
      int window = 40;
      ready_hold_low = 1'b0;
      settled_first = core_cycle + 1 + CREDITS;
      settled_last = settled_first + window - 1;
      settled_seen = 0;
      settled_late = 0;
      wait_cycles(CREDITS + window + 3 * CREDITS);
      $display("after a %0d-cycle stall: %0d samples accepted from %0d cycles after its end show at %0d to %0d cycles",
               length, settled_seen, CREDITS, settled_min, settled_max);
      check_count++;
      if (settled_seen < window / 2) begin
        fail($sformatf("only %0d samples accepted in the %0d cycles from %0d cycles after a %0d-cycle stall",
                       settled_seen, window, CREDITS, length));
      end else if (settled_late != 0) begin
        fail($sformatf("%0d of %0d samples accepted from %0d cycles after a %0d-cycle stall show at %0d to %0d cycles, not %0d",
                       settled_late, settled_seen, CREDITS, length, settled_min, settled_max, LATENCY));
      end
      settled_first = 0;
      settled_last = -1;
    endtask

    // The bench's model gives the file's outputs for the directed tables and samples
    static task check_directed_against_model(int writes, int count);
      logic [31:0] tables [3][256] = '{default: '{default: '0}};
      int x_i [3] = '{default: '0};
      int x_q [3] = '{default: '0};
      logic [31:0] gains [3] = '{default: '0};
      int mismatches = 0;
      for (int k = 0; k < 3; k++) begin
        for (int b = 0; b < 256; b++) begin
          tables[k][b] = (k == 0) ? UNITY : 32'd0;
        end
      end
      for (int index = 0; index < writes; index++) begin
        tables[case_words[1 + index * 2][9:8]][case_words[1 + index * 2][7:0]] = case_words[2 + index * 2];
      end
      x_i = '{0, 0, 0};
      x_q = '{0, 0, 0};
      for (int index = 0; index < count; index++) begin
        logic [31:0] x = case_words[2 + writes * 2 + index * 2];
        x_i[2] = x_i[1];
        x_q[2] = x_q[1];
        x_i[1] = x_i[0];
        x_q[1] = x_q[0];
        x_i[0] = field(x, 0, 12);
        x_q[0] = field(x, 12, 12);
        for (int k = 0; k < 3; k++) begin
          gains[k] = tables[k][bin_of(x_i[k], x_q[k])];
        end
        if ({4'd0, tap_output(x_i, x_q, gains)} !== case_words[3 + writes * 2 + index * 2]) begin
          mismatches++;
        end
      end
      check_count++;
      if (mismatches != 0) begin
        fail($sformatf("bench model differs from the directed transmit case in %0d samples", mismatches));
      end
    endtask

    // Adaptation tasks

    static task quiet();
      drain_transmit();
      wait_obs_idle();
    endtask

    // With the transmit path idle, enough observations pair every outstanding departure and
    // the rest are discarded, so the next pair takes the next departure
    static task resync_pairs();
      logic [23:0] value = {12'(random_range(-1000, 1000)), 12'(random_range(-1000, 1000))};
      if (register_model[ADDR_CONTROL][0]) begin
        set_control(register_model[ADDR_CONTROL][3:0] & ~ADAPT_EN);
      end
      quiet();
      obs_from_list = 1'b1;
      repeat (70) begin
        obs_list.push_back(value);
      end
      wait_obs_idle();
      obs_model_queue.delete();
      obs_from_list = 1'b0;
      pairs_modelled = departures_all.size();
      model_prev_f = value;
      model_valid = 1'b1;
    endtask

    // Errors are discarded after a reset until a capture block starts, so two blocks pass with adaptation off
    static task warm_up();
      reg_write(ADDR_DELAY, 32'd0);
      pa_fixed = 1'b0;
      pa_delay_ns = real'(random_range(3, 6)) * period_ns;
      obs_from_list = 1'b0;
      pa_enable = 1'b1;
      tx_mode = TX_UNIFORM;
      tx_radius = 1000;
      tx_run = 1'b1;
      wait_blocks(2);
      quiet();
      pa_enable = 1'b0;
      resync_pairs();
    endtask

    static function logic [23:0] random_point(int radius);
      int x_i = 0;
      int x_q = 0;
      do begin
        x_i = random_range(-radius, radius);
        x_q = random_range(-radius, radius);
      end while (x_i * x_i + x_q * x_q > radius * radius);
      return {12'(x_q), 12'(x_i)};
    endfunction

    static task random_update_settings(bit with_delay);
      int integer_delay = with_delay ? random_range(0, 4) : 0;
      int fraction = with_delay ? random_range(0, 255) : 0;
      reg_write(ADDR_DELAY, {16'd0, 8'(fraction), 2'd0, 6'(integer_delay)});
      reg_write(ADDR_GAIN_PHASE, gain_word(random_range(2500, 6000), random_range(-2000, 2000)));
      reg_write(ADDR_UPDATE_CONTROL, random_range(1, 12));
      for (int k = 0; k < 3; k++) begin
        reg_write(ADDR_SLOPE0 + 8'(k), gain_word(random_range(-20000, 20000), random_range(-20000, 20000)));
      end
    endtask

    // Random shadow and count words for the bins of a few samples
    static task seed_bins(logic [23:0] choices [$]);
      foreach (choices[index]) begin
        int b = bin_of(field(choices[index], 0, 12), field(choices[index], 12, 12));
        for (int k = 0; k < 3; k++) begin
          table_write(k, TABLE_SHADOW, b, random_gain(3000, k == 0 ? 4096 : 0));
          table_write(k, TABLE_COUNT, b, count_word(chance(30) ? random_range(120, 255) : random_range(0, 40),
                                                    random_range(-2048, 2047), random_range(-2048, 2047)));
        end
      end
    endtask

    // Reads every word that the model's updates touched and compares
    static task check_touched(string what);
      logic [31:0] word = '0;
      int places [$];
      for (int k = 0; k < 3; k++) begin
        for (int b = 0; b < 256; b++) begin
          if (touched[k][b]) begin
            places.push_back(k * 256 + b);
          end
        end
      end
      check_count++;
      if (places.size() == 0) begin
        fail($sformatf("%s: no update reached a table", what));
      end
      foreach (places[index]) begin
        int k = places[index] / 256;
        int b = places[index] % 256;
        table_read(k, TABLE_SHADOW, b, word);
        check_count++;
        if (word !== shadow[k][b]) begin
          fail($sformatf("%s: shadow word of tap %0d bin %0d is %h, model %h", what, k, b, word, shadow[k][b]));
        end
        select_table(k, TABLE_COUNT, b);
        reg_read(ADDR_TABLE_DATA, word);
        check_count++;
        if (word !== count_table[k][b]) begin
          fail($sformatf("%s: count word of tap %0d bin %0d is %h, model %h", what, k, b, word, count_table[k][b]));
        end
      end
    endtask

    static task check_no_overflow(string what);
      logic [31:0] status = '0;
      reg_read(ADDR_STATUS, status);
      check_count++;
      if (status[2] !== 1'b0 || status[4] !== 1'b0) begin
        fail($sformatf("%s: STATUS %h shows an overflow or a lost pairing, so the check is void", what, status));
        reg_write(ADDR_COMMAND, 32'd10);
      end
    endtask

    static function void clear_touched();
      for (int k = 0; k < 3; k++) begin
        for (int b = 0; b < 256; b++) begin
          touched[k][b] = 1'b0;
        end
      end
    endfunction

    // Departures from a few bins, then as many observations, all updates against the model
    static task batch_update_check(int samples);
      logic [23:0] choices [$];
      logic [23:0] batch [$];
      for (int index = 0; index < 4; index++) begin
        choices.push_back(random_point(1000));
      end
      seed_bins(choices);
      random_update_settings(1'b1);
      clear_touched();
      set_control(ADAPT_EN);
      for (int index = 0; index < samples; index++) begin
        batch.push_back(chance(50) ? choices[0] : choices[random_range(1, 3)]);
      end
      send_directed(batch);
      obs_from_list = 1'b1;
      for (int index = 0; index < samples; index++) begin
        obs_list.push_back(random_point(1800));
      end
      wait_obs_idle();
      set_control(4'd0);
      $display("batch of %0d updates with DELAY %h, UPDATE_CONTROL %h", samples, register_model[ADDR_DELAY],
               register_model[ADDR_UPDATE_CONTROL]);
      check_no_overflow("batch of updates");
      for (int address = ADDR_DELAY; address <= ADDR_SLOPE0 + 2; address++) begin
        expect_register(8'(address), register_model[address], "setting after a batch with ALIGN_EN and SECANT_EN off");
      end
      check_touched("batch of updates");
    endtask

    // A host write or a commit at an unknown pair of a stream of updates. The model is
    // replayed with the event after each pair in turn, and one position must give every
    // word read back. A loop that forwards a word another writer replaced fits none.


    static function void save_tables();
      saved_live = live;
      saved_shadow = shadow;
      saved_count = count_table;
    endfunction

    static function void restore_tables();
      live = saved_live;
      shadow = saved_shadow;
      count_table = saved_count;
    endfunction

    static task stream_with_event(int event_kind, int tap, int table_index, int samples, int event_cycle);
      logic [23:0] choices [$];
      logic [23:0] batch [$];
      logic [23:0] sent [$];
      logic [31:0] word = (table_index == TABLE_COUNT) ? count_word(random_range(0, 200), 0, 0) : random_gain(6000, 0);
      logic [31:0] read_live [3][3] = '{default: '{default: '0}};
      logic [31:0] read_shadow [3][3] = '{default: '{default: '0}};
      logic [31:0] read_count [3][3] = '{default: '{default: '0}};
      int stream_bins [3] = '{default: '0};
      int first_pair = pairs_modelled;
      logic [23:0] first_prev = model_prev_f;
      int found = -1;
      int found_dropped = 0;
      for (int index = 0; index < 3; index++) begin
        choices.push_back(random_point(1000));
        stream_bins[index] = bin_of(field(choices[index], 0, 12), field(choices[index], 12, 12));
      end
      seed_bins(choices);
      random_update_settings(1'b0);
      set_control(ADAPT_EN);
      for (int index = 0; index < samples; index++) begin
        batch.push_back(chance(60) ? choices[0] : choices[random_range(1, 2)]);
      end
      send_directed(batch);
      if (event_kind == EVENT_WRITE) begin
        select_table(tap, table_index, stream_bins[0]);
      end
      model_catch_up();
      save_tables();
      first_pair = pairs_modelled;
      first_prev = model_prev_f;

      // The stream, with the event part way through
      model_hold = 1'b1;
      obs_from_list = 1'b1;
      for (int index = 0; index < samples; index++) begin
        sent.push_back(random_point(1800));
      end
      obs_list = sent;
      wait_cycles(event_cycle);
      if (event_kind == EVENT_WRITE) begin
        logic [31:0] ignored = '0;
        bit done = 1'b0;
        reg_transfer(1'b1, ADDR_TABLE_DATA, word, ignored, done);
      end else begin
        logic [31:0] ignored = '0;
        logic [31:0] status = '0;
        bit done = 1'b0;
        int polls = 0;
        reg_transfer(1'b1, ADDR_COMMAND, 32'd1, ignored, done);
        do begin
          reg_transfer(1'b0, ADDR_STATUS, 32'd0, status, done);
          polls++;
        end while (status[1] === 1'b1 && polls < 100);
      end
      wait_obs_idle();
      obs_model_queue.delete();
      model_hold = 1'b0;
      begin
        logic [31:0] ignored = '0;
        bit done = 1'b0;
        reg_transfer(1'b1, ADDR_CONTROL, 32'd0, ignored, done);
        register_model[ADDR_CONTROL] = 0;
      end
      check_no_overflow(event_kind == EVENT_WRITE ? "host write in a stream" : "commit in a stream");

      // What the tables hold
      for (int k = 0; k < 3; k++) begin
        for (int index = 0; index < 3; index++) begin
          table_read(k, TABLE_LIVE, stream_bins[index], read_live[k][index]);
          table_read(k, TABLE_SHADOW, stream_bins[index], read_shadow[k][index]);
          table_read(k, TABLE_COUNT, stream_bins[index], read_count[k][index]);
        end
      end

      // The model with the event after each pair in turn, and the pairs that meet the
      // pause left out for the paused taps
      for (int position = 0; position <= samples && found < 0; position++) begin
        for (int dropped = 0; position + dropped <= samples && found < 0; dropped++) begin
          bit same = 1'b1;
          restore_tables();
          register_model[ADDR_CONTROL] = {28'd0, ADAPT_EN};
          pairs_modelled = first_pair;
          model_prev_f = first_prev;
          for (int index = 0; index <= samples; index++) begin
            if (index == position) begin
              if (event_kind == EVENT_WRITE && table_index == TABLE_SHADOW) begin
                shadow[tap][stream_bins[0]] = word;
              end else if (event_kind == EVENT_WRITE) begin
                count_table[tap][stream_bins[0]] = word;
              end else begin
                commit_model();
              end
            end
            for (int k = 0; k < 3; k++) begin
              model_skip[k] = index >= position && index < position + dropped && (event_kind == EVENT_COMMIT || k == tap);
            end
            if (index < samples) begin
              model_pair(sent[index]);
            end
          end
          for (int k = 0; k < 3; k++) begin
            model_skip[k] = 1'b0;
            for (int index = 0; index < 3; index++) begin
              same &= (read_live[k][index] === live[k][stream_bins[index]]);
              same &= (read_shadow[k][index] === shadow[k][stream_bins[index]]);
              same &= (read_count[k][index] === count_table[k][stream_bins[index]]);
            end
          end
          if (same) begin
            found = position;
            found_dropped = dropped;
          end
        end
      end
      register_model[ADDR_CONTROL] = 0;
      check_count++;
      if (found < 0) begin
        fail($sformatf("%s of tap %0d: no position in the stream of %0d updates gives the words read back (tap %0d bin %0d live %h shadow %h count %h)",
                       event_kind == EVENT_WRITE ? "host write" : "commit", tap, samples, tap, stream_bins[0],
                       read_live[tap][0], read_shadow[tap][0], read_count[tap][0]));
        for (int k = 0; k < 3; k++) begin
          for (int index = 0; index < 3; index++) begin
            live[k][stream_bins[index]] = read_live[k][index];
            shadow[k][stream_bins[index]] = read_shadow[k][index];
            count_table[k][stream_bins[index]] = read_count[k][index];
          end
        end
      end else begin
        $display("%s of tap %0d came after pair %0d of %0d, with %0d pairs left out", event_kind == EVENT_WRITE ? "host write" : "commit",
                 tap, found, samples, found_dropped);
      end
    endtask

    // First hits after a commit give secant terms, and the block that holds them loads
    // the slope. The block edge can fall anywhere in the burst, so every cut is tried.
    // With observations close to the samples and prev close to 0 the slopes saturate.
    static task secant_check(bit small_errors);
      logic [31:0] slopes [3] = '{default: '0};
      logic [23:0] points [$];
      logic [23:0] sent [$];
      bit used_bins [256] = '{default: '0};
      logic [31:0] value = '0;
      int start = 0;
      for (int attempt = 0; attempt < 400 && points.size() < 24; attempt++) begin
        logic [23:0] x = random_point(1000);
        int b = bin_of(field(x, 0, 12), field(x, 12, 12));
        if (!used_bins[b]) begin
          used_bins[b] = 1'b1;
          points.push_back(x);
        end
      end

      // Hit bins with words that differ from live, then a commit swaps them
      foreach (points[index]) begin
        int b = bin_of(field(points[index], 0, 12), field(points[index], 12, 12));
        for (int k = 0; k < 3; k++) begin
          table_write(k, TABLE_SHADOW, b, random_gain(2500, k == 0 ? 4096 : 0));
          table_write(k, TABLE_COUNT, b, small_errors ? count_word(random_range(1, 30), random_range(-20, 20), random_range(-20, 20))
                                                      : count_word(random_range(1, 30), random_range(-300, 300), random_range(-300, 300)));
        end
      end
      reg_write(ADDR_UPDATE_CONTROL, 12);
      reg_write(ADDR_DELAY, 0);
      reg_write(ADDR_GAIN_PHASE, UNITY);
      for (int k = 0; k < 3; k++) begin
        reg_write(ADDR_SLOPE0 + 8'(k), UNITY);
      end
      commit_tables();

      // A block with adaptation off clears the sums
      set_control(SECANT_EN);
      obs_from_list = 1'b0;
      pa_fixed = 1'b0;
      pa_delay_ns = 4.0 * period_ns;
      pa_enable = 1'b1;
      tx_mode = TX_UNIFORM;
      tx_radius = 1000;
      tx_run = 1'b1;
      wait_blocks(1);
      quiet();
      pa_enable = 1'b0;
      resync_pairs();
      set_control(SECANT_EN);

      // The burst
      secant_log.delete();
      record_terms = 1'b1;
      set_control(SECANT_EN | ADAPT_EN);
      send_directed(points);
      obs_from_list = 1'b1;
      foreach (points[index]) begin
        logic [23:0] near = {12'(field(points[index], 12, 12) + random_range(-8, 8)), 12'(field(points[index], 0, 12) + random_range(-8, 8))};
        sent.push_back(small_errors ? near : random_point(1800));
      end
      obs_list = sent;
      wait_obs_idle();
      set_control(SECANT_EN);
      record_terms = 1'b0;

      // Blocks end with adaptation off, then every tap's slope must be one of the cuts
      obs_from_list = 1'b0;
      pa_enable = 1'b1;
      tx_mode = TX_UNIFORM;
      tx_run = 1'b1;
      wait_blocks(2);
      quiet();
      pa_enable = 1'b0;
      set_control(4'd0);
      for (int k = 0; k < 3; k++) begin
        reg_read(ADDR_SLOPE0 + 8'(k), slopes[k]);
      end
      check_secant_slopes(slopes);
      resync_pairs();
    endtask

    // A capture block is exactly BLOCK_LENGTH pairs, and ERROR_POWER is the energy of
    // its errors shifted right by 8. One pair at a time finds a block's end first.
    // With lean 1 or -1 each observation lies halfway to the sample after or before
    // its own, which steers FRACTION up or down.
    static task send_pairs(int count, int lean = 0);
      logic [23:0] samples [$];
      logic [23:0] sent [$];
      for (int index = 0; index < count; index++) begin
        samples.push_back(random_point(1000));
      end
      for (int index = 0; index < count; index++) begin
        logic [23:0] other = random_point(1800);
        if (lean != 0) begin
          other = samples[index];
          if (index + lean >= 0 && index + lean < count) begin
            other = samples[index + lean];
          end
          other = {12'((field(samples[index], 12, 12) + field(other, 12, 12)) >>> 1),
                   12'((field(samples[index], 0, 12) + field(other, 0, 12)) >>> 1)};
        end
        sent.push_back(other);
      end
      send_directed(samples);
      obs_from_list = 1'b1;
      obs_list = sent;
      wait_obs_idle();
      model_catch_up();
    endtask

    // One capture block of known pairs with ALIGN_EN, from a DELAY and GAIN_PHASE that
    // the host wrote, so that neither comes from the estimator's last loads
    static task aligned_block(int length, int lean, int count_before);
      logic [31:0] status = '0;
      logic [31:0] power = '0;
      logic [31:0] delay_after = '0;
      logic [31:0] gain_after = '0;
      logic [31:0] delay_before = {16'd0, 8'(lean > 0 ? random_range(48, 64) : random_range(48, 128)), 8'd0};
      logic [31:0] gain_before = gain_word(random_range(2500, 6000), random_range(-2000, 2000));
      longint expected = 0;
      reg_write(ADDR_DELAY, delay_before);
      reg_write(ADDR_GAIN_PHASE, gain_before);
      set_control(ALIGN_EN);

      // The block in chunks, so that outstanding stays small
      model_catch_up();
      error_energy = 0;
      estimate_clear();
      estimate_record = 1'b1;
      for (int sent = 0; sent < length; sent += 32) begin
        send_pairs(length - sent < 32 ? length - sent : 32, lean);
      end
      estimate_record = 1'b0;
      expected = error_energy >>> 8;
      if (expected > 64'hFFFF_FFFF) begin
        expected = 64'hFFFF_FFFF;
      end
      wait_cycles(200);
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_ERROR_POWER, power);
      reg_read(ADDR_GAIN_PHASE, gain_after);
      reg_read(ADDR_DELAY, delay_after);
      set_control(4'd0);
      $display("block of %0d pairs: BLOCK_COUNT %0d to %0d, ERROR_POWER %0d, model %0d", length, count_before,
               status[31:16], power, expected);
      $display("aligned block leaning %0d: GAIN_PHASE %h to %h, model %h; DELAY %h to %h, model %h (S %0d, C %0d)",
               lean, gain_before, gain_after, estimate_gain_phase(gain_before), delay_before, delay_after,
               estimate_delay(delay_before), estimate_side, estimate_center);
      check_count++;
      if (int'(status[31:16]) != count_before + 1 || status[3] !== 1'b1) begin
        fail($sformatf("STATUS %h after exactly one block of %0d pairs, BLOCK_COUNT was %0d", status, length, count_before));
      end
      check_count++;
      if (power !== expected[31:0]) begin
        fail($sformatf("ERROR_POWER %0d after a block of %0d known errors, model %0d", power, length, expected));
      end
      check_count++;
      if (estimate_pairs != length) begin
        fail($sformatf("the model counted %0d of the %0d pairs of an aligned block", estimate_pairs, length));
      end
      check_count++;
      if (gain_after !== estimate_gain_phase(gain_before)) begin
        fail($sformatf("GAIN_PHASE %h after a block with ALIGN_EN, model %h from the same pairs", gain_after,
                       estimate_gain_phase(gain_before)));
      end
      check_count++;
      if (estimate_delay(delay_before) == delay_before) begin
        fail($sformatf("the model gives no step of FRACTION for a block leaning %0d, so the DELAY check is void", lean));
      end else if (delay_after !== fraction_step(delay_before, 1'b1) && delay_after !== fraction_step(delay_before, 1'b0)) begin
        fail($sformatf("DELAY %h after a block with ALIGN_EN from the host's %h, which is not one step of FRACTION from it",
                       delay_after, delay_before));
      end else if (delay_after !== estimate_delay(delay_before)) begin
        fail($sformatf("DELAY %h after a block with ALIGN_EN from the host's %h, model %h from the same pairs (S %0d)",
                       delay_after, delay_before, estimate_delay(delay_before), estimate_side));
      end
      register_model[ADDR_DELAY] = delay_after;
      register_model[ADDR_GAIN_PHASE] = gain_after;
      reg_write(ADDR_DELAY, 32'd0);
      reg_write(ADDR_GAIN_PHASE, UNITY);
    endtask

    static task block_check();
      logic [31:0] status = '0;
      int length = random_range(64, 100);
      int lean = chance(50) ? 1 : -1;
      int start = 0;
      int polls = 0;
      reg_write(ADDR_BLOCK_LENGTH, length);
      reg_write(ADDR_COMMAND, 32'd4);
      do begin
        send_pairs(1);
        reg_read(ADDR_STATUS, status);
        polls++;
      end while (status[3] !== 1'b1 && polls < 250);
      reg_write(ADDR_COMMAND, 32'd4);
      start = int'(status[31:16]);

      // Two blocks that lean either way, each exactly BLOCK_LENGTH pairs
      aligned_block(length, lean, start);
      aligned_block(length, -lean, start + 1);

      // One pair short of the next block, then the pair that ends it
      reg_write(ADDR_COMMAND, 32'd4);
      for (int sent = 0; sent < length - 1; sent += 32) begin
        send_pairs(length - 1 - sent < 32 ? length - 1 - sent : 32);
      end
      reg_read(ADDR_STATUS, status);
      check_count++;
      if (int'(status[31:16]) != start + 2 || status[3] !== 1'b0) begin
        fail($sformatf("STATUS %h one pair before the end of a block of %0d", status, length));
      end
      send_pairs(1);
      reg_read(ADDR_STATUS, status);
      check_count++;
      if (int'(status[31:16]) != start + 3 || status[3] !== 1'b1) begin
        fail($sformatf("STATUS %h after the pair that ends a block of %0d", status, length));
      end
      reg_write(ADDR_BLOCK_LENGTH, 64);
    endtask

    static task run_tables();
      logic [31:0] value = '0;
      watchdog_ns = 3.0e6;
      boot();
      reg_write(ADDR_BLOCK_LENGTH, 64);
      write_random_tables(0, 63, 1'b1);
      warm_up();

      // Update rule against the model, with forwarding between neighbouring updates
      for (int round = 0; round < 5; round++) begin
        batch_update_check(random_range(30, 45));
      end

      // Block length and error power
      block_check();

      // Secant sums and the slopes they load
      secant_check(1'b0);
      secant_check(1'b1);

      // Host writes into a running loop, then commits into it
      stream_with_event(EVENT_WRITE, 0, TABLE_SHADOW, 40, random_range(4, 30));
      stream_with_event(EVENT_WRITE, 1, TABLE_COUNT, 40, random_range(4, 30));
      stream_with_event(EVENT_WRITE, 2, TABLE_SHADOW, 40, random_range(4, 30));
      for (int round = 0; round < 3; round++) begin
        stream_with_event(EVENT_COMMIT, 0, TABLE_LIVE, 40, random_range(22, 45));
      end

      // Host access while updates and traffic run, with the traffic in bins 0 to 15
      reg_write(ADDR_UPDATE_CONTROL, 10);
      for (int k = 0; k < 3; k++) begin
        reg_write(ADDR_SLOPE0 + 8'(k), UNITY);
      end
      reg_write(ADDR_GAIN_PHASE, UNITY);
      reg_write(ADDR_DELAY, 0);
      model_valid = 1'b0;
      pa_compression = 2.0e-7;
      pa_memory_i = 0.05;
      pa_memory_q = 0.0;
      pa_delay_ns = 4.0 * period_ns;
      obs_from_list = 1'b0;
      tx_mode = TX_UNIFORM;
      tx_radius = 510;
      tx_valid_percent = 90;
      ready_stall_percent = 5;
      ready_stall_max = 3;
      pa_enable = 1'b0;
      tx_run = 1'b1;
      wait_cycles(200);
      pa_enable = 1'b1;
      set_control(ADAPT_EN);
      for (int round = 0; round < 2; round++) begin
        for (int access = 0; access < 12; access++) begin
          int k = random_range(0, 2);
          int low_bin = random_range(0, 15);
          int high_bin = random_range(64, 255);
          case (random_range(0, 3))
            0: begin
              table_write(k, TABLE_LIVE, low_bin, random_gain(3000, k == 0 ? 4096 : 0));
            end
            1: begin
              table_read(k, TABLE_LIVE, random_range(0, 255), value);
            end
            2: begin
              table_write(k, TABLE_SHADOW, high_bin, random_gain(3000, 0));
              table_read(k, TABLE_SHADOW, high_bin, value);
              check_count++;
              if (value !== shadow[k][high_bin]) begin
                fail("shadow word outside the traffic's bins changed during adaptation");
              end
            end
            default: begin
              table_write(k, TABLE_COUNT, high_bin, random32() & 32'hFFFF_FF00);
              table_read(k, TABLE_COUNT, high_bin, value);
              check_count++;
              if (value !== count_table[k][high_bin]) begin
                fail("count word outside the traffic's bins changed during adaptation");
              end
            end
          endcase
        end

        // Quiet the loop, learn the words it moved, then commit under traffic
        pa_enable = 1'b0;
        wait_obs_idle();
        for (int k = 0; k < 3; k++) begin
          select_table(k, TABLE_SHADOW, 0);
          for (int b = 0; b < 16; b++) begin
            reg_read(ADDR_TABLE_DATA, shadow[k][b]);
          end
          select_table(k, TABLE_COUNT, 0);
          for (int b = 0; b < 16; b++) begin
            reg_read(ADDR_TABLE_DATA, count_table[k][b]);
          end
        end
        commit_tables();
        for (int k = 0; k < 3; k++) begin
          int b = random_range(0, 15);
          table_read(k, TABLE_LIVE, b, value);
          check_count++;
          if (value !== live[k][b]) begin
            fail($sformatf("live word of tap %0d bin %0d is %h after a commit, model %h", k, b, value, live[k][b]));
          end
        end
        pa_enable = 1'b1;
      end
      pa_enable = 1'b0;
      set_control(4'd0);
      quiet();
    endtask

    static task measure_error_power(output logic [31:0] power);
      wait_blocks(2);
      reg_read(ADDR_ERROR_POWER, power);
    endtask

    static task run_adapt();
      logic [31:0] power = '0;
      logic [31:0] power_off = '0;
      logic [31:0] first_power = '0;
      logic [31:0] word = '0;
      logic [31:0] powers [$];
      watchdog_ns = 4.0e6;
      boot();
      reg_write(ADDR_BLOCK_LENGTH, 128);
      reg_write(ADDR_UPDATE_CONTROL, 9);
      pa_compression = 1.5e-7;
      pa_memory_i = 0.06;
      pa_memory_q = 0.03;
      pa_delay_ns = real'(random_range(3, 8)) * period_ns;
      obs_from_list = 1'b0;
      pa_enable = 1'b1;
      tx_mode = TX_UNIFORM;
      tx_radius = 900;
      tx_valid_percent = 95;
      ready_stall_percent = 3;
      ready_stall_max = 4;
      tx_run = 1'b1;

      // Pairing by count holds under stalls, and a wrong INTEGER shows in the error power
      measure_error_power(first_power);
      reg_write(ADDR_DELAY, 2);
      measure_error_power(power_off);
      reg_write(ADDR_DELAY, 0);
      $display("ERROR_POWER %0d with INTEGER 0, %0d with INTEGER 2", first_power, power_off);
      check_count++;
      if (first_power * 4 > power_off) begin
        fail("ERROR_POWER does not single out INTEGER 0 with one observation per sample");
      end
      quiet();
      pa_enable = 1'b0;
      resync_pairs();
      check_no_overflow("observation flush");

      // Rounds of adaptation against the model, each ended by a commit
      powers.push_back(first_power);
      reg_write(ADDR_COMMAND, 32'd10);
      for (int round = 0; round < 5; round++) begin
        clear_touched();
        set_control(ADAPT_EN);
        pa_enable = 1'b1;
        tx_run = 1'b1;
        wait_blocks(4);
        quiet();
        set_control(4'd0);
        check_no_overflow("adaptation round");
        begin
          int places [$];
          for (int k = 0; k < 3; k++) begin
            for (int b = 0; b < 256; b++) begin
              if (touched[k][b] && chance(10)) begin
                places.push_back(k * 256 + b);
              end
            end
          end
          foreach (places[index]) begin
            int k = places[index] / 256;
            int b = places[index] % 256;
            table_read(k, TABLE_SHADOW, b, word);
            check_count++;
            if (word !== shadow[k][b]) begin
              fail($sformatf("shadow word of tap %0d bin %0d is %h, model %h", k, b, word, shadow[k][b]));
            end
            table_read(k, TABLE_COUNT, b, word);
            check_count++;
            if (word !== count_table[k][b]) begin
              fail($sformatf("count word of tap %0d bin %0d is %h, model %h", k, b, word, count_table[k][b]));
            end
          end
        end
        pa_enable = 1'b1;
        tx_run = 1'b1;
        commit_tables();
        measure_error_power(power);
        powers.push_back(power);
        quiet();
        pa_enable = 1'b0;
        resync_pairs();
        reg_write(ADDR_COMMAND, 32'd10);
      end
      $display("ERROR_POWER after each commit: %p", powers);
      $display("FIGURE error_power_first %0d", first_power);
      $display("FIGURE error_power_last %0d", power);
      check_count++;
      if (power * 8 > first_power) begin
        fail($sformatf("ERROR_POWER fell only from %0d to %0d", first_power, power));
      end
      for (int index = 1; index < powers.size(); index++) begin
        check_count++;
        if (powers[index] * 4 > powers[index - 1] * 5) begin
          fail($sformatf("ERROR_POWER rose from %0d to %0d after commit %0d", powers[index - 1], powers[index], index));
        end
      end

      // Tap 0 expands at high amplitude, tap 1 cancels the memory term
      check_count++;
      if (field(live[0][40], 0, 14) <= 4096 + 200) begin
        fail($sformatf("tap 0 gain at bin 40 is %h, expected above unity", live[0][40]));
      end
      check_count++;
      if (field(live[1][20], 0, 14) >= -50) begin
        fail($sformatf("tap 1 gain at bin 20 is %h, expected negative", live[1][20]));
      end
      estimator_phase(power);
    endtask

    // The estimator's own loads and commits. With SECANT_EN and AUTO_COMMIT the loop
    // keeps converging. ALIGN_EN alone then moves the delay and gain-phase, and the
    // host puts them back.
    static task estimator_phase(logic [31:0] settled_power);
      logic [31:0] value = '0;
      logic [31:0] power = '0;
      model_valid = 1'b0;
      live_unknown = 1'b1;
      pa_enable = 1'b1;
      tx_run = 1'b1;
      reg_write(ADDR_UPDATE_CONTROL, 12);
      set_control(ADAPT_EN | SECANT_EN | AUTO_COMMIT);
      wait_blocks(6);
      set_control(4'd0);
      wait_commit_idle();
      for (int k = 0; k < 3; k++) begin
        reg_read(ADDR_SLOPE0 + 8'(k), value);
        register_model[ADDR_SLOPE0 + k] = value;
        $display("estimator: SLOPE%0d %h", k, value);
        check_count++;
        if (field(value, 0, 16) <= 0) begin
          fail($sformatf("SLOPE%0d reads %h, the estimator must hold a slope whose I part is not positive", k, value));
        end
        if (k == 0 && value == UNITY) begin
          fail("SLOPE0 was never loaded in six blocks of SECANT_EN with a commit in each");
        end
      end

      // Live words from the host, then exact checks again
      for (int k = 0; k < 3; k++) begin
        select_table(k, TABLE_LIVE, 0);
        for (int b = 0; b < 56; b++) begin
          reg_read(ADDR_TABLE_DATA, live[k][b]);
        end
      end
      live_unknown = 1'b0;
      measure_error_power(power);
      $display("ERROR_POWER %0d after the estimator's own slopes and commits", power);
      check_count++;
      if (power > settled_power * 3 + 64) begin
        fail($sformatf("ERROR_POWER rose from %0d to %0d with the estimator's slopes and commits", settled_power, power));
      end

      set_control(ALIGN_EN);
      wait_blocks(4);
      set_control(4'd0);
      reg_read(ADDR_GAIN_PHASE, value);
      $display("estimator: GAIN_PHASE %h", value);
      check_count++;
      if (field(value, 0, 16) < 2048 || field(value, 0, 16) > 8192 || value == UNITY) begin
        fail($sformatf("GAIN_PHASE reads %h after alignment on a unity-gain loop", value));
      end
      reg_read(ADDR_DELAY, value);
      $display("estimator: DELAY %h", value);
      check_count++;
      // Four blocks move FRACTION by at most four steps of 16 from the delay of 0
      if (int'(value[5:0]) * 256 - int'(value[15:8]) > 64 || int'(value[5:0]) * 256 - int'(value[15:8]) < -64) begin
        fail($sformatf("DELAY reads %h after four aligned blocks from 0, more than four FRACTION steps away", value));
      end
      reg_write(ADDR_DELAY, 32'd0);
      reg_write(ADDR_GAIN_PHASE, UNITY);
      quiet();
    endtask

    static task wait_commit_idle();
      logic [31:0] value = '0;
      int polls = 0;
      do begin
        reg_read(ADDR_STATUS, value);
        polls++;
      end while (value[1] === 1'b1 && polls < 100);
      check_count++;
      if (value[1] !== 1'b0) begin
        fail("COMMIT_BUSY stays set");
      end
    endtask

    // Block ends that meet a host write

    // The last pair of a block, with a register write requested offset core_clk cycles after
    // its observation leaves. Both are timed from one reg_clk edge and the observation moves
    // by whole obs_clk cycles, because a reg_clk cycle is three core_clk cycles and moving
    // the write alone would reach only every third offset.
    static task last_pair_with_write(logic [23:0] sample, logic [23:0] observation, int offset,
                                     logic [7:0] address, logic [31:0] data);
      logic [23:0] one [$];
      int edges = (offset + 3) / 3;
      int lead = 0;
      if (edges < 1) begin
        edges = 1;
      end
      lead = 3 * edges - 1 - offset;
      one.push_back(sample);
      send_directed(one);
      obs_from_list = 1'b1;
      @(posedge reg_clk);
      fork
        begin
          repeat (lead) @(posedge obs_clk);
          #1;
          obs_list.push_back(observation);
        end
        begin
          repeat (edges - 1) @(posedge reg_clk);
          reg_write(address, data);
        end
      join
      wait_obs_idle();
      model_catch_up();
    endtask

    // Pairs first to first + count - 1 of two lists, 32 at a time so that outstanding stays small
    static task send_pair_lists(logic [23:0] samples [$], logic [23:0] observations [$], int first, int count);
      for (int chunk_first = first; chunk_first < first + count; chunk_first += 32) begin
        logic [23:0] chunk [$];
        int chunk_end = (chunk_first + 32 < first + count) ? chunk_first + 32 : first + count;
        for (int index = chunk_first; index < chunk_end; index++) begin
          chunk.push_back(samples[index]);
        end
        send_directed(chunk);
        obs_from_list = 1'b1;
        for (int index = chunk_first; index < chunk_end; index++) begin
          obs_list.push_back(observations[index]);
        end
        wait_obs_idle();
        model_catch_up();
      end
    endtask

    // Send single pairs until a block ends, so that the next pair starts a block
    static task find_block_start();
      logic [31:0] status = '0;
      int polls = 0;
      reg_write(ADDR_COMMAND, 32'd4);
      do begin
        send_pairs(1);
        reg_read(ADDR_STATUS, status);
        polls++;
      end while (status[3] !== 1'b1 && polls < 250);
      check_count++;
      if (status[3] !== 1'b1) begin
        fail("no block ended in 250 single pairs");
      end
      reg_write(ADDR_COMMAND, 32'd4);
    endtask

    // ALIGN_EN and AUTO_COMMIT, set by one write that lands near a block end. That block
    // must give its whole result (GAIN_PHASE, the FRACTION step and a commit) or none of it.
    // The commit shows as a swap at tap 2 bin 200, which the traffic never reaches.
    static task align_write_at(int offset, output bit loaded);
      int marker_bin = 200;
      int lean = chance(50) ? 1 : -1;
      logic [31:0] delay_before = {16'd0, 8'(lean > 0 ? random_range(48, 64) : random_range(48, 128)), 8'd0};
      logic [31:0] marker = random_gain(3000, 0);
      logic [31:0] live_before = live[2][marker_bin];
      logic [31:0] gain_after = '0;
      logic [31:0] delay_after = '0;
      logic [31:0] live_after = '0;
      logic [31:0] gain_model = '0;
      logic [31:0] delay_model = '0;
      logic [23:0] last = random_point(1000);
      bit whole = 1'b0;
      bit none = 1'b0;
      set_control(4'd0);
      reg_write(ADDR_GAIN_PHASE, UNITY);
      reg_write(ADDR_DELAY, delay_before);
      if (marker == live_before) begin
        marker = marker ^ 32'h0000_0001;
      end
      table_write(2, TABLE_SHADOW, marker_bin, marker);
      table_write(2, TABLE_COUNT, marker_bin, count_word(1, 0, 0));

      model_catch_up();
      estimate_clear();
      estimate_record = 1'b1;
      send_pairs(32, lean);
      send_pairs(31, lean);
      last_pair_with_write(last, last, offset, ADDR_CONTROL, {28'd0, ALIGN_EN | AUTO_COMMIT});
      estimate_record = 1'b0;

      // A block end takes at most 171 cycles
      wait_cycles(200);
      wait_commit_idle();
      reg_read(ADDR_GAIN_PHASE, gain_after);
      reg_read(ADDR_DELAY, delay_after);
      table_read(2, TABLE_LIVE, marker_bin, live_after);
      set_control(4'd0);
      gain_model = estimate_gain_phase(UNITY);
      delay_model = estimate_delay(delay_before);
      whole = gain_after === gain_model && delay_after === delay_model && live_after === marker;
      none = gain_after === UNITY && delay_after === delay_before && live_after === live_before;
      loaded = whole && !none;
      $display("ALIGN_EN write %0d cycles after the last observation: GAIN_PHASE %h (model %h), DELAY %h to %h (model %h), commit %0d",
               offset, gain_after, gain_model, delay_before, delay_after, delay_model, live_after === marker);
      check_count++;
      if (estimate_pairs != 64 || gain_model === UNITY) begin
        fail($sformatf("the model gives %0d pairs and GAIN_PHASE %h for the block, so the check is void", estimate_pairs, gain_model));
      end
      check_count++;
      if (!whole && !none) begin
        fail($sformatf("a CONTROL write %0d cycles after the last observation gave part of a block end: GAIN_PHASE %h (held %h, model %h), DELAY %h (held %h, model %h), commit %0d",
                       offset, gain_after, UNITY, gain_model, delay_after, delay_before, delay_model, live_after === marker));
      end
      if (live_after === marker) begin
        commit_model();
      end
      register_model[ADDR_GAIN_PHASE] = gain_after;
      register_model[ADDR_DELAY] = delay_after;
    endtask

    // A block of samples drawn from the pool. Each is observed at 7/8 or 9/8 of its value,
    // so that c has a positive I part while the updates of a bin go either way and its
    // gains do not run into saturation over the sweep.
    static function void pool_pairs(logic [23:0] pool [$], output logic [23:0] samples [$],
                                    output logic [23:0] observations [$]);
      samples.delete();
      observations.delete();
      for (int index = 0; index < 64; index++) begin
        logic [23:0] x = pool[random_range(0, pool.size() - 1)];
        int scale = chance(50) ? 7 : 9;
        samples.push_back(x);
        observations.push_back({12'(field(x, 12, 12) * scale / 8 + random_range(-60, 60)),
                                12'(field(x, 0, 12) * scale / 8 + random_range(-60, 60))});
      end
    endfunction

    // SECANT_EN set by a write that lands near a block end with ALIGN_EN on. Every slope
    // register keeps its value or takes the block's whole slope, and the three taps agree.
    // The host commits first, so the block's first hits of the bins in the pool give
    // secant terms.
    static task secant_write_at(int offset, logic [23:0] pool [$], output bit loaded);
      logic [23:0] samples [$];
      logic [23:0] observations [$];
      logic [31:0] held [3] = '{default: '0};
      logic [31:0] model [3] = '{default: '0};
      logic [31:0] slopes [3] = '{default: '0};
      logic [31:0] gain_after = '0;
      logic [31:0] gain_model = '0;
      int loads = 0;
      int keeps = 0;
      commit_tables();
      reg_write(ADDR_GAIN_PHASE, UNITY);
      reg_write(ADDR_DELAY, 32'd0);
      set_control(ADAPT_EN | ALIGN_EN);

      // Slopes of 2.0 from the host, because the loaded ones can be small enough to leave
      // the shadow words equal to the live ones, and such bins give no secant terms
      for (int k = 0; k < 3; k++) begin
        reg_write(ADDR_SLOPE0 + 8'(k), SWEEP_SLOPE);
        held[k] = SWEEP_SLOPE;
      end

      pool_pairs(pool, samples, observations);
      model_catch_up();
      secant_log.delete();
      record_terms = 1'b1;
      estimate_clear();
      estimate_record = 1'b1;
      send_pair_lists(samples, observations, 0, 63);
      last_pair_with_write(samples[63], observations[63], offset, ADDR_CONTROL, {28'd0, ADAPT_EN | ALIGN_EN | SECANT_EN});
      record_terms = 1'b0;
      estimate_record = 1'b0;

      wait_cycles(200);
      set_control(4'd0);
      for (int k = 0; k < 3; k++) begin
        reg_read(ADDR_SLOPE0 + 8'(k), slopes[k]);
        model[k] = secant_slope(k, 0, secant_count(k), held[k]);
      end
      reg_read(ADDR_GAIN_PHASE, gain_after);
      gain_model = estimate_gain_phase(UNITY);
      $display("SECANT_EN write %0d cycles after the last observation: SLOPE %h %h %h, held %h %h %h, model %h %h %h (%0d %0d %0d terms)",
               offset, slopes[0], slopes[1], slopes[2], held[0], held[1], held[2], model[0], model[1], model[2],
               secant_count(0), secant_count(1), secant_count(2));
      check_count++;
      if (secant_count(0) < 16) begin
        fail($sformatf("tap 0 has only %0d secant terms, so the check is void", secant_count(0)));
      end
      for (int k = 0; k < 3; k++) begin
        check_count++;
        if (slopes[k] !== held[k] && slopes[k] !== model[k]) begin
          fail($sformatf("SLOPE%0d reads %h after a CONTROL write %0d cycles after the last observation, neither its held %h nor the block's slope %h",
                         k, slopes[k], offset, held[k], model[k]));
        end
        if (model[k] !== held[k]) begin
          loads += (slopes[k] === model[k]) ? 1 : 0;
          keeps += (slopes[k] === held[k]) ? 1 : 0;
        end
        register_model[ADDR_SLOPE0 + k] = slopes[k];
      end
      check_count++;
      if (loads > 0 && keeps > 0) begin
        fail($sformatf("a CONTROL write %0d cycles after the last observation loaded %0d slopes and left %0d", offset, loads, keeps));
      end
      check_count++;
      if (gain_after !== gain_model) begin
        fail($sformatf("GAIN_PHASE %h after a block with ALIGN_EN, model %h", gain_after, gain_model));
      end
      loaded = loads > 0;
      register_model[ADDR_GAIN_PHASE] = gain_after;
    endtask

    // BLOCK_LENGTH lowered to 64 after 300 pairs of a block of 4096. Every error is
    // full scale, (-2048, -2048), so each pair adds 2 x 2048^2 >> 8 = 32768 to ERROR_POWER.
    static task lowered_block_length();
      logic [31:0] status = '0;
      logic [31:0] power = '0;
      int start = 0;
      logic [23:0] samples [$];
      logic [23:0] observations [$];
      for (int index = 0; index < 300; index++) begin
        samples.push_back({12'h800, 12'h800});
        observations.push_back({12'h7FF, 12'h7FF});
      end
      reg_write(ADDR_DELAY, 32'd0);
      reg_write(ADDR_GAIN_PHASE, UNITY);
      reg_write(ADDR_BLOCK_LENGTH, 64);
      find_block_start();
      reg_write(ADDR_BLOCK_LENGTH, 4096);
      reg_read(ADDR_STATUS, status);
      start = int'(status[31:16]);

      send_pair_lists(samples, observations, 0, 300);
      reg_write(ADDR_BLOCK_LENGTH, 64);
      wait_cycles(200);
      reg_read(ADDR_STATUS, status);
      check_count++;
      if (int'(status[31:16]) != start || status[3] !== 1'b0) begin
        fail($sformatf("STATUS %h after 300 pairs of a block of 4096 and a write of BLOCK_LENGTH 64, BLOCK_COUNT was %0d",
                       status, start));
      end

      // The next pair ends the block
      send_pair_lists(samples, observations, 0, 1);
      wait_cycles(200);
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_ERROR_POWER, power);
      $display("BLOCK_LENGTH 64 after 300 pairs: BLOCK_COUNT %0d to %0d, ERROR_POWER %h", start, status[31:16], power);
      check_count++;
      if (int'(status[31:16]) != start + 1 || status[3] !== 1'b1) begin
        fail($sformatf("STATUS %h after the pair that follows a lowered BLOCK_LENGTH, BLOCK_COUNT was %0d", status, start));
      end
      check_count++;
      if (power !== 32'd301 * 32'd32768) begin
        fail($sformatf("ERROR_POWER %h after a block of 301 full-scale errors, expected %h", power, 32'd301 * 32'd32768));
      end

      // Then blocks of 64
      reg_write(ADDR_COMMAND, 32'd4);
      send_pair_lists(samples, observations, 0, 64);
      wait_cycles(200);
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_ERROR_POWER, power);
      check_count++;
      if (int'(status[31:16]) != start + 2 || power !== 32'd64 * 32'd32768) begin
        fail($sformatf("STATUS %h and ERROR_POWER %h after the next 64 full-scale pairs, expected BLOCK_COUNT %0d and %h",
                       status, power, start + 2, 32'd64 * 32'd32768));
      end
    endtask

    static task run_block_end();
      logic [23:0] pool [$];
      logic [23:0] samples [$];
      logic [23:0] observations [$];
      bit used_bins [256] = '{default: '0};
      bit loaded = 1'b0;
      int align_loads = 0;
      int secant_loads = 0;
      watchdog_ns = 8.0e6;
      boot();
      reg_write(ADDR_BLOCK_LENGTH, 64);
      warm_up();
      find_block_start();

      // ALIGN_EN and AUTO_COMMIT from a write around the gain divisions
      for (int offset = ALIGN_FIRST; offset <= ALIGN_LAST; offset++) begin
        align_write_at(offset, loaded);
        align_loads += loaded ? 1 : 0;
      end
      check_count++;
      if (align_loads == 0) begin
        fail("no CONTROL write of the sweep gave a block end with ALIGN_EN, so the sweep starts too late");
      end

      // SECANT_EN from a write around tap 0's divisions, with every pool point in its own bin
      for (int attempt = 0; attempt < 400 && pool.size() < 24; attempt++) begin
        logic [23:0] x = random_point(1000);
        int b = bin_of(field(x, 0, 12), field(x, 12, 12));
        if (!used_bins[b]) begin
          used_bins[b] = 1'b1;
          pool.push_back(x);
        end
      end
      set_control(4'd0);
      find_block_start();

      // One block of adaptation, so that the first commit swaps the pool's bins
      pool_pairs(pool, samples, observations);
      for (int k = 0; k < 3; k++) begin
        reg_write(ADDR_SLOPE0 + 8'(k), SWEEP_SLOPE);
      end
      set_control(ADAPT_EN);
      send_pair_lists(samples, observations, 0, 64);
      wait_cycles(200);
      for (int offset = SECANT_FIRST; offset <= SECANT_LAST; offset++) begin
        secant_write_at(offset, pool, loaded);
        secant_loads += loaded ? 1 : 0;
      end
      check_count++;
      if (secant_loads == 0) begin
        fail("no CONTROL write of the sweep gave a block end with SECANT_EN, so the sweep starts too late");
      end
      set_control(4'd0);

      lowered_block_length();
      quiet();
    endtask

    static task run_uplink();
      watchdog_ns = 1.0e6;
      boot();
      tx_mode = TX_UNIFORM;
      tx_run = 1'b1;
      ul_walk = 1;
      wait_cycles(66 * 2 + 2);
      ul_walk = 0;
      wait_cycles(500);
      check_count++;
      if (ul_rose !== {66{1'b1}} || ul_fell !== {66{1'b1}}) begin
        fail($sformatf("uplink bits that never rose %h, never fell %h", ~ul_rose, ~ul_fell));
      end
      core_reset_alone(RESET_NS);
      wait_init();
      wait_cycles(200);
    endtask

    // Resets

    static task core_reset_alone(real length_ns);
      logic [31:0] value = '0;
      bit done = 1'b0;
      #(real'(random_range(0, 13000)) / 1000.0);
      core_rst_command = 1'b0;
      #(length_ns);
      core_rst_command = 1'b1;

      // A request in the first reg_clk cycle after the release waits for init
      reg_transfer(1'b0, ADDR_STATUS, 32'd0, value, done);
      check_count++;
      if ((value & ~32'h8) !== 32'd1) begin
        fail($sformatf("STATUS read right after a core reset is %h, expected INIT_DONE and at most BLOCK_SEEN", value));
      end
    endtask

    static task check_reset_registers(string what);
      for (int address = 0; address < REGISTER_COUNT; address++) begin
        if (address == ADDR_STATUS || address == ADDR_TABLE_DATA) begin
          continue;
        end
        expect_register(8'(address), register_model[address], what);
      end
    endtask

    // A core reset at a chosen core_clk cycle of a TABLE_DATA transfer
    static task core_reset_in_transfer(int offset, bit write);
      logic [31:0] value = '0;
      bit done = 1'b0;
      logic [31:0] word = 32'h0ABC_0DEF;
      fork
        reg_transfer(write, ADDR_TABLE_DATA, word, value, done);
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(posedge core_clk);
          #(real'(random_range(0, 13000)) / 1000.0);
          core_rst_command = 1'b0;
          #(RESET_NS);
          core_rst_command = 1'b1;
        end
      join
      check_count++;
      if (!done) begin
        fail("transfer across a core reset got no acknowledge");
      end else if (!write && value !== 32'd0 && value !== UNITY) begin
        fail($sformatf("read across a core reset returned %h", value));
      end
      wait_init();

      // Nothing replayed, so the select is at its reset value and live tap 0 bin 0 is unity
      wait_cycles(random_range(0, 40));
      expect_register(ADDR_TABLE_SELECT, 32'd0, $sformatf("TABLE_SELECT after a core reset at cycle %0d of a transfer", offset));
      expect_register(ADDR_TABLE_DATA, UNITY, $sformatf("live tap 0 bin 0 after a core reset at cycle %0d of a transfer", offset));
    endtask

    // A TABLE_DATA write raised inside a core reset, more than three reg_clk cycles after it
    // falls, or during the init after it. It must wait for init and then be performed once,
    // at live tap 0 bin 0 where the reset leaves TABLE_SELECT.
    static task request_in_core_reset(bit in_init);
      logic [31:0] word = gain_word(random_range(-8000, 8000), random_range(-8000, 8000));
      logic [31:0] value = '0;
      bit done = 1'b0;
      int length = random_range(8, 14);
      int raise = in_init ? random_range(0, 80) : random_range(4, length - 1);
      string what = $sformatf("a TABLE_DATA write raised at reg_clk edge %0d after core_rst_n %s", raise + 1,
                              in_init ? "rose" : "fell");
      if (word == UNITY) begin
        word = gain_word(1, 1);
      end
      fork
        begin
          @(posedge reg_clk);
          #(real'(random_range(1, 39)));
          core_rst_command = 1'b0;
          #(real'(length) * 2.0 * REG_HALF_NS);
          core_rst_command = 1'b1;
        end
        begin
          wait (core_rst_n === 1'b0);
          if (in_init) begin
            wait (core_rst_n === 1'b1);
          end
          repeat (raise) @(posedge reg_clk);
          reg_transfer(1'b1, ADDR_TABLE_DATA, word, value, done);
        end
      join
      check_count++;
      if (!done) begin
        fail($sformatf("%s got no acknowledge", what));
      end else if (core_in_reset || init_running) begin
        fail($sformatf("%s was acknowledged before init ended", what));
      end else begin
        $display("%s: ended %0d core_clk cycles after the reset", what, core_cycle - reset_release_cycle);
      end
      wait_init();
      live[0][0] = word;

      // Performed once: the bin moved by one, the word is in bin 0 and bin 1 is untouched
      expect_register(ADDR_TABLE_SELECT, 32'h0000_0100, what);
      select_table(0, TABLE_LIVE, 0);
      expect_register(ADDR_TABLE_DATA, word, $sformatf("live tap 0 bin 0 after %s", what));
      expect_register(ADDR_TABLE_DATA, UNITY, $sformatf("live tap 0 bin 1 after %s", what));

      // The transmit path runs on the new word
      tx_mode = TX_UNIFORM;
      tx_valid_percent = 100;
      ready_stall_percent = 0;
      tx_run = 1'b1;
      wait_cycles(60);
      drain_transmit();
    endtask

    static task run_resets();
      logic [31:0] value = '0;
      logic [31:0] words [$];
      int transfer_cycles = 0;
      watchdog_ns = 3.0e6;
      boot();
      reg_write(ADDR_BLOCK_LENGTH, 64);

      // Core reset alone, in mid-traffic, then registers and tables at reset values
      write_random_tables(0, 63, 1'b0);
      reg_write(ADDR_SLOPE0, 32'h0000_2000);
      tx_mode = TX_UNIFORM;
      tx_valid_percent = 80;
      ready_stall_percent = 20;
      ready_stall_max = 3;
      tx_run = 1'b1;
      wait_cycles(random_range(50, 300));
      core_reset_alone(RESET_NS);
      check_reset_registers("register after a core reset");
      wait_cycles(300);
      reg_write(ADDR_BLOCK_LENGTH, 64);

      // Observation reset alone, in mid-traffic, with the transmit path untouched
      reg_write(ADDR_DELAY, 8);
      pa_compression = 1.0e-7;
      pa_delay_ns = 3.0 * period_ns;
      obs_from_list = 1'b0;
      pa_enable = 1'b1;
      set_control(ADAPT_EN);
      wait_cycles(random_range(200, 400));
      #(real'(random_range(0, 13000)) / 1000.0);
      obs_rst_command = 1'b0;
      #(RESET_NS);
      obs_rst_command = 1'b1;
      expect_register(ADDR_ID, ID_VALUE, "register read right after an observation reset");
      wait_cycles(300);
      set_control(4'd0);
      pa_enable = 1'b0;
      wait_obs_idle();

      // Observation reset in a stream of updates to one bin: nothing from before it is replayed
      observation_reset_check();

      // reg_clk reset alone, in mid-transfer, with the TABLE_DATA write done once or not at all
      tx_run = 1'b1;
      for (int round = 0; round < 6; round++) begin
        table_write(1, TABLE_SHADOW, 100, 32'd0);
        select_table(1, TABLE_SHADOW, 100);
        fork
          begin
            bit done = 1'b0;
            reg_transfer(1'b1, ADDR_TABLE_DATA, 32'h0000_0777, value, done);
          end
          begin
            wait (reg_req === 1'b1);
            repeat (random_range(0, 12)) @(posedge reg_clk);
            #(real'(random_range(1, 39)));
            reg_rst_command = 1'b0;
            #(RESET_NS);
            @(negedge reg_clk);
            reg_rst_command = 1'b1;
          end
        join
        reg_read(ADDR_TABLE_SELECT, value);
        check_count++;
        if (value[15:8] == 8'd101) begin
          table_read(1, TABLE_SHADOW, 100, value);
          if (value !== 32'h0000_0777) begin
            fail("TABLE_DATA moved the bin but the word is not written");
          end
        end else if (value[15:8] == 8'd100) begin
          table_read(1, TABLE_SHADOW, 100, value);
          if (value !== 32'd0) begin
            fail("TABLE_DATA word written without moving the bin");
          end
        end else begin
          fail($sformatf("TABLE_SELECT reads %h after a reg_clk reset in a transfer", value));
        end
        shadow[1][100] = value;
      end
      reg_reset_alone();

      // Core reset in every core_clk cycle of a transfer
      select_table(0, TABLE_LIVE, 0);
      reg_read(ADDR_ID, value);
      transfer_cycles = reg_transfer_cycles + 4;
      $display("core reset at each of %0d core_clk cycles of a transfer", transfer_cycles);
      drain_transmit();
      for (int offset = 0; offset < transfer_cycles; offset++) begin
        core_reset_in_transfer(offset, offset % 2 == 0);
      end

      // A request raised inside a core reset, then during init
      for (int round = 0; round < 4; round++) begin
        request_in_core_reset(round % 2 == 1);
      end

      // All three resets together from traffic, adaptation and a transfer
      write_random_tables(0, 15, 1'b1);
      reg_write(ADDR_DELAY, 8);
      set_control(ADAPT_EN | AUTO_COMMIT);
      pa_enable = 1'b1;
      tx_run = 1'b1;
      wait_cycles(random_range(100, 400));
      fork
        begin
          bit done = 1'b0;
          reg_transfer(1'b0, ADDR_STATUS, 32'd0, value, done);
        end
        begin
          #(real'(random_range(0, 200)));
          core_rst_command = 1'b0;
          #(real'(random_range(0, 60)));
          obs_rst_command = 1'b0;
          #(real'(random_range(0, 60)));
          reg_rst_command = 1'b0;
          #(RESET_NS);
          reg_rst_command = 1'b1;
          #(real'(random_range(0, 60)));
          obs_rst_command = 1'b1;
          #(real'(random_range(0, 60)));
          core_rst_command = 1'b1;
        end
      join
      pa_enable = 1'b0;
      wait_init();
      check_reset_registers("register after all resets");
      wait_cycles(500);
      drain_transmit();
    endtask

    // An observation reset in a stream of updates to one bin per tap. Before the reset every
    // observation carries one value and after it another, so the shadow word must show some
    // updates from the first value followed by updates from the second, and never more of
    // the first than were sent before the reset.
    static task observation_reset_check();
      logic [23:0] x = random_point(1000);
      logic [23:0] first_value = random_point(1500);
      logic [23:0] second_value = random_point(1500);
      logic [23:0] stream [$];
      logic [31:0] gain_start [3] = '{default: '0};
      logic [31:0] gain_end [3] = '{default: '0};
      logic [31:0] count_end [3] = '{default: '0};
      logic [31:0] slope [3] = '{default: '0};
      int b = bin_of(field(x, 0, 12), field(x, 12, 12));
      int shift_base = random_range(4, 10);
      int sent_before = 0;
      int sent_after = 0;
      quiet();
      reg_write(ADDR_DELAY, 0);
      reg_write(ADDR_GAIN_PHASE, UNITY);
      reg_write(ADDR_UPDATE_CONTROL, shift_base);
      for (int k = 0; k < 3; k++) begin
        slope[k] = gain_word(random_range(-8000, 8000), random_range(-8000, 8000));
        reg_write(ADDR_SLOPE0 + 8'(k), slope[k]);
        gain_start[k] = random_gain(3000, 0);
        table_write(k, TABLE_SHADOW, b, gain_start[k]);
        table_write(k, TABLE_COUNT, b, 32'd0);
      end
      set_control(ADAPT_EN);
      sent_before = obs_sent;
      repeat (220) begin
        stream.push_back(x);
      end
      pa_fixed = 1'b1;
      pa_fixed_value = first_value;
      pa_delay_ns = 4.0 * period_ns;
      obs_from_list = 1'b0;
      pa_enable = 1'b1;
      tx_valid_percent = 100;
      ready_stall_percent = 0;
      tx_mode = TX_DIRECTED;
      tx_directed = stream;
      tx_run = 1'b1;
      wait_cycles(random_range(60, 100));
      #(real'(random_range(0, 13000)) / 1000.0);
      obs_rst_command = 1'b0;
      sent_before = obs_sent - sent_before;
      pa_fixed_value = second_value;
      #(RESET_NS);
      obs_rst_command = 1'b1;
      sent_after = obs_sent;
      while (tx_directed.size() > 0) begin
        @(posedge core_clk);
      end
      quiet();
      sent_after = obs_sent - sent_after;
      pa_enable = 1'b0;
      pa_fixed = 1'b0;
      set_control(4'd0);
      for (int k = 0; k < 3; k++) begin
        table_read(k, TABLE_SHADOW, b, gain_end[k]);
        table_read(k, TABLE_COUNT, b, count_end[k]);
      end

      for (int k = 0; k < 3; k++) begin
        int used = int'(count_end[k][7:0]);
        int split_found = -1;
        int split_any = -1;
        for (int split = 0; split <= used && split_found < 0; split++) begin
          logic [31:0] g = gain_start[k];
          logic [31:0] c = 32'd0;
          for (int step = 0; step < used; step++) begin
            logic [23:0] f = (step < split) ? first_value : second_value;
            logic [23:0] e = error_of(x, aligned(f, f, 0, UNITY));
            update_rule(g, c, live[k][b], slope[k], projection(e, x), shift_base);
          end
          if (g === gain_end[k] && c === count_end[k]) begin
            split_any = split;
            if (split <= sent_before && used - split <= sent_after && used - split >= sent_after - 64 - 8) begin
              split_found = split;
            end
          end
        end
        check_count++;
        if (split_found < 0 && split_any >= 0) begin
          split_found = split_any;
        end
        if (split_found < 0) begin
          fail($sformatf("tap %0d: shadow %h count %h are no run of updates from before an observation reset followed by one from after it",
                         k, gain_end[k], count_end[k]));
        end else if (split_found > sent_before || used - split_found > sent_after
                     || used - split_found < sent_after - 64 - 8) begin
          fail($sformatf("tap %0d: %0d updates from the %0d observations before an observation reset, %0d from the %0d after it",
                         k, split_found, sent_before, used - split_found, sent_after));
        end else begin
          $display("observation reset: tap %0d took %0d of %0d before and %0d of %0d after", k, split_found,
                   sent_before, used - split_found, sent_after);
        end
        shadow[k][b] = gain_end[k];
        count_table[k][b] = count_end[k];
      end
    endtask

  endclass

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random32());
    tables_after_init();
    registers_after_reset();
    clear_history();
    $display("run %s, seed %0d", test_name, seed);
    case (test_name)
      "registers": bench_runs::run_registers();
      "workload": bench_runs::run_workload();
      "stalls": bench_runs::run_stalls();
      "tables": bench_runs::run_tables();
      "adapt": bench_runs::run_adapt();
      "resets": bench_runs::run_resets();
      "uplink": bench_runs::run_uplink();
      "block_end": bench_runs::run_block_end();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    if (max_latency > 0) begin
      $display("FIGURE latency_cycles %0d", max_latency);
      check_count++;
      if (max_latency != LATENCY || min_latency != LATENCY) begin
        fail($sformatf("latency of unstalled samples ranges from %0d to %0d cycles", min_latency, max_latency));
      end
    end
    $display("%0d samples in, %0d out, %0d uplink cycles checked", accept_count, departure_count, ul_checked);
    finish_run();
  end

endmodule
