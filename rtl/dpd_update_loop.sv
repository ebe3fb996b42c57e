// Update loop of one tap, restructured for the cycle and proved equivalent to dpd_update_loop_ref.
// The forward selects are compared a cycle early, the count's weight is known
// as a one-hot shift before the loop cycle for every source, and the
// distance-2 result is finished a cycle ahead. For the other sources the new
// gain G + ((B + R - G) >>> n), with B = G_live + T, is formed as one
// three-operand add of B, (G << n) + R and ~G + 1, then shifted and saturated.

module dpd_update_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        history_clear,
  input  logic        read_valid,
  input  logic [7:0]  read_bin,
  input  logic [15:0] step_i,
  input  logic [15:0] step_q,
  input  logic [13:0] live_gain_i,
  input  logic [13:0] live_gain_q,
  input  logic [11:0] projection_i,
  input  logic [11:0] projection_q,
  // Bits 15:14 and 31:30 of a gain word only repeat its sign bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] shadow_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] count_rd_data,
  output logic        loop_write_enable,
  output logic [7:0]  write_bin,
  output logic [31:0] shadow_wr_data,
  output logic [31:0] count_wr_data,
  output logic [13:0] old_gain_i,
  output logic [13:0] old_gain_q,
  output logic [11:0] old_prev_i,
  output logic [11:0] old_prev_q,
  output logic        history_valid
);

  function automatic logic [7:0] highest_bit(input logic [7:0] count);
    logic above;
    above = 1'b0;
    for (int bit_index = 7; bit_index >= 1; bit_index--) begin
      highest_bit[bit_index] = count[bit_index] && !above;
      above = above || count[bit_index];
    end
    highest_bit[0] = !above;
  endfunction

  // The rounding bit 2^(n-1) lies below the shifted gain's lowest set bit,
  // so it is ORed in, and the +1 of ~G + 1 is the adder's carry-in.
  function automatic logic [13:0] mean_step(
    input logic [16:0] base,
    input logic [13:0] gain,
    input logic [7:0]  shift_onehot
  );
    logic [21:0]        gain_wide;
    logic [21:0]        weighted;
    logic signed [21:0] total;
    logic [21:0]        shifted;
    logic [21:0]        scaled;
    gain_wide = {{8{gain[13]}}, gain};
    weighted = '0;
    for (int shift_index = 0; shift_index < 8; shift_index++) begin
      weighted = weighted | (((gain_wide << shift_index) | (22'd1 << shift_index >> 1)) & {22{shift_onehot[shift_index]}});
    end
    total = {{5{base[16]}}, base} + weighted + ~gain_wide + 22'd1;
    scaled = '0;
    for (int shift_index = 0; shift_index < 8; shift_index++) begin
      shifted = total >>> shift_index;
      scaled = scaled | (shifted & {22{shift_onehot[shift_index]}});
    end
    if (!scaled[21] && scaled[20:13] != '0) begin
      mean_step = 14'h1fff;
    end else if (scaled[21] && scaled[20:13] != '1) begin
      mean_step = 14'h2000;
    end else begin
      mean_step = scaled[13:0];
    end
  endfunction

  logic               wait_valid;
  logic [7:0]         wait_bin;
  logic [15:0]        wait_step_i;
  logic [15:0]        wait_step_q;
  logic [11:0]        wait_projection_i;
  logic [11:0]        wait_projection_q;
  logic [16:0]        base_next_i;
  logic [16:0]        base_next_q;

  logic               data_valid;
  logic [7:0]         data_bin;
  logic [16:0]        data_base_i;
  logic [16:0]        data_base_q;
  logic [11:0]        data_projection_i;
  logic [11:0]        data_projection_q;
  logic [13:0]        memory_gain_i;
  logic [13:0]        memory_gain_q;
  logic [7:0]         memory_count;
  logic [7:0]         memory_shift;
  logic [11:0]        memory_prev_i;
  logic [11:0]        memory_prev_q;

  logic               forward_match_1;
  logic               forward_match_2;
  logic               forward_next_1;
  logic               forward_next_2;

  logic               hist1_valid;
  logic [7:0]         hist1_bin;
  logic [13:0]        hist1_gain_i;
  logic [13:0]        hist1_gain_q;
  logic [7:0]         hist1_count;
  logic [7:0]         hist1_shift;
  logic [11:0]        hist1_prev_i;
  logic [11:0]        hist1_prev_q;

  logic               hist2_valid;
  logic [13:0]        hist2_gain_i;
  logic [13:0]        hist2_gain_q;
  logic [7:0]         hist2_count;
  logic [11:0]        hist2_prev_i;
  logic [11:0]        hist2_prev_q;
  logic [13:0]        hist2_sum_i;
  logic [13:0]        hist2_sum_q;

  logic [13:0]        memory_sum_i;
  logic [13:0]        memory_sum_q;
  logic [13:0]        hist1_sum_i;
  logic [13:0]        hist1_sum_q;
  logic [13:0]        gain_next_i;
  logic [13:0]        gain_next_q;
  logic [7:0]         source_count;
  logic [7:0]         count_next;
  logic [7:0]         next_hist2_shift;

  // Wait for the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_bin <= '0;
      wait_step_i <= '0;
      wait_step_q <= '0;
      wait_projection_i <= '0;
      wait_projection_q <= '0;
    end else begin
      wait_valid <= read_valid;
      wait_bin <= read_bin;
      wait_step_i <= step_i;
      wait_step_q <= step_q;
      wait_projection_i <= projection_i;
      wait_projection_q <= projection_q;
    end
  end

  // Target B = G_live + T
  assign base_next_i = {{3{live_gain_i[13]}}, live_gain_i} + {wait_step_i[15], wait_step_i};
  assign base_next_q = {{3{live_gain_q[13]}}, live_gain_q} + {wait_step_q[15], wait_step_q};

  // Forward compares, one cycle early
  assign forward_next_1 = loop_write_enable && !history_clear && wait_bin == data_bin;
  assign forward_next_2 = hist1_valid && !history_clear && wait_bin == hist1_bin;

  // Registered read data, with the count's weight taken from the SRAM output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_bin <= '0;
      data_base_i <= '0;
      data_base_q <= '0;
      data_projection_i <= '0;
      data_projection_q <= '0;
      memory_gain_i <= '0;
      memory_gain_q <= '0;
      memory_count <= '0;
      memory_shift <= 8'd1;
      memory_prev_i <= '0;
      memory_prev_q <= '0;
      forward_match_1 <= 1'b0;
      forward_match_2 <= 1'b0;
    end else begin
      data_valid <= wait_valid;
      data_bin <= wait_bin;
      data_base_i <= base_next_i;
      data_base_q <= base_next_q;
      data_projection_i <= wait_projection_i;
      data_projection_q <= wait_projection_q;
      memory_gain_i <= shadow_rd_data[13:0];
      memory_gain_q <= shadow_rd_data[29:16];
      memory_count <= count_rd_data[7:0];
      memory_shift <= highest_bit(count_rd_data[7:0]);
      memory_prev_i <= count_rd_data[19:8];
      memory_prev_q <= count_rd_data[31:20];
      forward_match_1 <= forward_next_1;
      forward_match_2 <= forward_next_2;
    end
  end

  // One sum for each source
  assign memory_sum_i = mean_step(data_base_i, memory_gain_i, memory_shift);
  assign memory_sum_q = mean_step(data_base_q, memory_gain_q, memory_shift);
  assign hist1_sum_i = mean_step(data_base_i, hist1_gain_i, hist1_shift);
  assign hist1_sum_q = mean_step(data_base_q, hist1_gain_q, hist1_shift);

  // Source select
  always_comb begin
    if (forward_match_1) begin
      gain_next_i = hist1_sum_i;
      gain_next_q = hist1_sum_q;
      old_gain_i = hist1_gain_i;
      old_gain_q = hist1_gain_q;
      source_count = hist1_count;
      old_prev_i = hist1_prev_i;
      old_prev_q = hist1_prev_q;
    end else if (forward_match_2) begin
      gain_next_i = hist2_sum_i;
      gain_next_q = hist2_sum_q;
      old_gain_i = hist2_gain_i;
      old_gain_q = hist2_gain_q;
      source_count = hist2_count;
      old_prev_i = hist2_prev_i;
      old_prev_q = hist2_prev_q;
    end else begin
      gain_next_i = memory_sum_i;
      gain_next_q = memory_sum_q;
      old_gain_i = memory_gain_i;
      old_gain_q = memory_gain_q;
      source_count = memory_count;
      old_prev_i = memory_prev_i;
      old_prev_q = memory_prev_q;
    end
  end

  assign count_next = (source_count == 8'd255) ? 8'd255 : source_count + 8'd1;

  // Write
  assign loop_write_enable = data_valid;
  assign write_bin = data_bin;
  assign shadow_wr_data = {{2{gain_next_q[13]}}, gain_next_q, {2{gain_next_i[13]}}, gain_next_i};
  assign count_wr_data = {data_projection_q, data_projection_i, count_next};

  // Distance-2 sum for the next update, from the last write
  assign next_hist2_shift = highest_bit(hist1_count);

  // Write history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist1_valid <= 1'b0;
      hist1_bin <= '0;
      hist1_gain_i <= '0;
      hist1_gain_q <= '0;
      hist1_count <= '0;
      hist1_shift <= 8'd1;
      hist1_prev_i <= '0;
      hist1_prev_q <= '0;
      hist2_valid <= 1'b0;
      hist2_gain_i <= '0;
      hist2_gain_q <= '0;
      hist2_count <= '0;
      hist2_prev_i <= '0;
      hist2_prev_q <= '0;
      hist2_sum_i <= '0;
      hist2_sum_q <= '0;
    end else begin
      hist1_valid <= loop_write_enable && !history_clear;
      hist1_bin <= write_bin;
      hist1_gain_i <= gain_next_i;
      hist1_gain_q <= gain_next_q;
      hist1_count <= count_next;
      hist1_shift <= highest_bit(count_next);
      hist1_prev_i <= data_projection_i;
      hist1_prev_q <= data_projection_q;
      hist2_valid <= hist1_valid && !history_clear;
      hist2_gain_i <= hist1_gain_i;
      hist2_gain_q <= hist1_gain_q;
      hist2_count <= hist1_count;
      hist2_prev_i <= hist1_prev_i;
      hist2_prev_q <= hist1_prev_q;
      hist2_sum_i <= mean_step(base_next_i, hist1_gain_i, next_hist2_shift);
      hist2_sum_q <= mean_step(base_next_q, hist1_gain_q, next_hist2_shift);
    end
  end

  assign history_valid = hist1_valid || hist2_valid;

endmodule
