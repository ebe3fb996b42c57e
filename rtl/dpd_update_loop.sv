// Update loop of one tap, restructured for the cycle and proved equivalent to dpd_update_loop_ref.
// The forward selects are compared a cycle early, the step is shifted by the
// base before the loop, and the new gain is prepared for every source in
// parallel. The distance-2 sum is finished a cycle ahead and the distance-1
// step is chosen a cycle ahead, so the loop itself is one 14-bit add whose
// saturation comes from its carry and from flags on the step's upper bits.

module dpd_update_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        history_clear,
  input  logic        read_valid,
  input  logic [7:0]  read_bin,
  input  logic [28:0] product_i,
  input  logic [28:0] product_q,
  input  logic [3:0]  shift_base,
  input  logic [11:0] projection_i,
  input  logic [11:0] projection_q,
  input  logic [31:0] shadow_rd_data,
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

  // A step class for each count shift n: the step's bits above 13 are
  // above zero, below minus one, or exactly minus one (none set means zero).
  function automatic logic [13:0] saturated_add(
    input logic [13:0] gain,
    input logic [13:0] step_low,
    input logic        step_above,
    input logic        step_below,
    input logic        step_minus
  );
    logic [14:0] biased;
    logic [13:0] wrapped;
    biased = {1'b0, ~gain[13], gain[12:0]} + {1'b0, step_low};
    wrapped = {~biased[13], biased[12:0]};
    if (step_above) begin
      saturated_add = 14'h1fff;
    end else if (step_below) begin
      saturated_add = 14'h2000;
    end else if (step_minus) begin
      saturated_add = biased[14] ? wrapped : 14'h2000;
    end else begin
      saturated_add = biased[14] ? 14'h1fff : wrapped;
    end
  endfunction

  function automatic logic [7:0] highest_bit(input logic [7:0] count);
    logic above;
    above = 1'b0;
    for (int bit_index = 7; bit_index >= 1; bit_index--) begin
      highest_bit[bit_index] = count[bit_index] && !above;
      above = above || count[bit_index];
    end
    highest_bit[0] = !above;
  endfunction

  function automatic logic [13:0] select_step(input logic [20:0] scaled, input logic [7:0] shift_onehot);
    select_step = '0;
    for (int shift_index = 0; shift_index < 8; shift_index++) begin
      select_step = select_step | (scaled[shift_index +: 14] & {14{shift_onehot[shift_index]}});
    end
  endfunction

  logic signed [28:0] scaled_i;
  logic signed [28:0] scaled_q;
  logic signed [28:0] upper_i;
  logic signed [28:0] upper_q;
  logic [7:0]         above_i;
  logic [7:0]         above_q;
  logic [7:0]         below_i;
  logic [7:0]         below_q;
  logic [7:0]         minus_i;
  logic [7:0]         minus_q;

  logic               wait_valid;
  logic [7:0]         wait_bin;
  logic [20:0]        wait_scaled_i;
  logic [20:0]        wait_scaled_q;
  logic [7:0]         wait_above_i;
  logic [7:0]         wait_above_q;
  logic [7:0]         wait_below_i;
  logic [7:0]         wait_below_q;
  logic [7:0]         wait_minus_i;
  logic [7:0]         wait_minus_q;
  logic [11:0]        wait_projection_i;
  logic [11:0]        wait_projection_q;

  logic               data_valid;
  logic [7:0]         data_bin;
  logic [20:0]        data_scaled_i;
  logic [20:0]        data_scaled_q;
  logic [7:0]         data_above_i;
  logic [7:0]         data_above_q;
  logic [7:0]         data_below_i;
  logic [7:0]         data_below_q;
  logic [7:0]         data_minus_i;
  logic [7:0]         data_minus_q;
  logic [11:0]        data_projection_i;
  logic [11:0]        data_projection_q;
  logic [13:0]        memory_gain_i;
  logic [13:0]        memory_gain_q;
  logic [7:0]         memory_count;
  logic [11:0]        memory_prev_i;
  logic [11:0]        memory_prev_q;

  logic               forward_match_1;
  logic               forward_match_2;

  logic               hist1_valid;
  logic [7:0]         hist1_bin;
  logic [13:0]        hist1_gain_i;
  logic [13:0]        hist1_gain_q;
  logic [7:0]         hist1_count;
  logic [11:0]        hist1_prev_i;
  logic [11:0]        hist1_prev_q;
  logic [13:0]        hist1_step_i;
  logic [13:0]        hist1_step_q;
  logic               hist1_above_i;
  logic               hist1_above_q;
  logic               hist1_below_i;
  logic               hist1_below_q;
  logic               hist1_minus_i;
  logic               hist1_minus_q;

  logic               hist2_valid;
  logic [13:0]        hist2_gain_i;
  logic [13:0]        hist2_gain_q;
  logic [7:0]         hist2_count;
  logic [11:0]        hist2_prev_i;
  logic [11:0]        hist2_prev_q;
  logic [13:0]        hist2_sum_i;
  logic [13:0]        hist2_sum_q;

  logic [7:0]         memory_shift;
  logic [13:0]        memory_sum_i;
  logic [13:0]        memory_sum_q;
  logic [13:0]        hist1_sum_i;
  logic [13:0]        hist1_sum_q;
  logic [13:0]        gain_next_i;
  logic [13:0]        gain_next_q;
  logic [7:0]         source_count;
  logic [7:0]         count_next;
  logic [7:0]         next_hist1_shift;
  logic [7:0]         next_hist2_shift;
  logic               forward_next_1;
  logic               forward_next_2;

  // Base shift and step classes
  assign scaled_i = signed'(product_i) >>> shift_base;
  assign scaled_q = signed'(product_q) >>> shift_base;

  // The upper bits are shifted into their own signed variables first,
  // because a shift inside an unsigned comparison would not extend the sign.
  always_comb begin
    for (int shift_index = 0; shift_index < 8; shift_index++) begin
      upper_i = scaled_i >>> (shift_index + 14);
      upper_q = scaled_q >>> (shift_index + 14);
      minus_i[shift_index] = &upper_i;
      minus_q[shift_index] = &upper_q;
      above_i[shift_index] = !scaled_i[28] && |upper_i;
      above_q[shift_index] = !scaled_q[28] && |upper_q;
      below_i[shift_index] = scaled_i[28] && !minus_i[shift_index];
      below_q[shift_index] = scaled_q[28] && !minus_q[shift_index];
    end
  end

  // Wait for the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_bin <= '0;
      wait_scaled_i <= '0;
      wait_scaled_q <= '0;
      wait_above_i <= '0;
      wait_above_q <= '0;
      wait_below_i <= '0;
      wait_below_q <= '0;
      wait_minus_i <= '0;
      wait_minus_q <= '0;
      wait_projection_i <= '0;
      wait_projection_q <= '0;
    end else begin
      wait_valid <= read_valid;
      wait_bin <= read_bin;
      wait_scaled_i <= scaled_i[20:0];
      wait_scaled_q <= scaled_q[20:0];
      wait_above_i <= above_i;
      wait_above_q <= above_q;
      wait_below_i <= below_i;
      wait_below_q <= below_q;
      wait_minus_i <= minus_i;
      wait_minus_q <= minus_q;
      wait_projection_i <= projection_i;
      wait_projection_q <= projection_q;
    end
  end

  // Forward compares, one cycle early
  assign forward_next_1 = loop_write_enable && !history_clear && wait_bin == data_bin;
  assign forward_next_2 = hist1_valid && !history_clear && wait_bin == hist1_bin;

  // Registered read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_bin <= '0;
      data_scaled_i <= '0;
      data_scaled_q <= '0;
      data_above_i <= '0;
      data_above_q <= '0;
      data_below_i <= '0;
      data_below_q <= '0;
      data_minus_i <= '0;
      data_minus_q <= '0;
      data_projection_i <= '0;
      data_projection_q <= '0;
      memory_gain_i <= '0;
      memory_gain_q <= '0;
      memory_count <= '0;
      memory_prev_i <= '0;
      memory_prev_q <= '0;
      forward_match_1 <= 1'b0;
      forward_match_2 <= 1'b0;
    end else begin
      data_valid <= wait_valid;
      data_bin <= wait_bin;
      data_scaled_i <= wait_scaled_i;
      data_scaled_q <= wait_scaled_q;
      data_above_i <= wait_above_i;
      data_above_q <= wait_above_q;
      data_below_i <= wait_below_i;
      data_below_q <= wait_below_q;
      data_minus_i <= wait_minus_i;
      data_minus_q <= wait_minus_q;
      data_projection_i <= wait_projection_i;
      data_projection_q <= wait_projection_q;
      memory_gain_i <= shadow_rd_data[13:0];
      memory_gain_q <= shadow_rd_data[29:16];
      memory_count <= count_rd_data[7:0];
      memory_prev_i <= count_rd_data[19:8];
      memory_prev_q <= count_rd_data[31:20];
      forward_match_1 <= forward_next_1;
      forward_match_2 <= forward_next_2;
    end
  end

  // Sum for a read from the SRAM
  assign memory_shift = highest_bit(memory_count);

  assign memory_sum_i = saturated_add(
    memory_gain_i,
    select_step(data_scaled_i, memory_shift),
    |(data_above_i & memory_shift),
    |(data_below_i & memory_shift),
    |(data_minus_i & memory_shift)
  );

  assign memory_sum_q = saturated_add(
    memory_gain_q,
    select_step(data_scaled_q, memory_shift),
    |(data_above_q & memory_shift),
    |(data_below_q & memory_shift),
    |(data_minus_q & memory_shift)
  );

  // Sum for a distance-1 forward
  assign hist1_sum_i = saturated_add(hist1_gain_i, hist1_step_i, hist1_above_i, hist1_below_i, hist1_minus_i);
  assign hist1_sum_q = saturated_add(hist1_gain_q, hist1_step_q, hist1_above_q, hist1_below_q, hist1_minus_q);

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

  // Steps for the next update, one per forward distance
  assign next_hist1_shift = highest_bit(count_next);
  assign next_hist2_shift = highest_bit(hist1_count);

  // Write history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist1_valid <= 1'b0;
      hist1_bin <= '0;
      hist1_gain_i <= '0;
      hist1_gain_q <= '0;
      hist1_count <= '0;
      hist1_prev_i <= '0;
      hist1_prev_q <= '0;
      hist1_step_i <= '0;
      hist1_step_q <= '0;
      hist1_above_i <= 1'b0;
      hist1_above_q <= 1'b0;
      hist1_below_i <= 1'b0;
      hist1_below_q <= 1'b0;
      hist1_minus_i <= 1'b0;
      hist1_minus_q <= 1'b0;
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
      hist1_prev_i <= data_projection_i;
      hist1_prev_q <= data_projection_q;
      hist1_step_i <= select_step(wait_scaled_i, next_hist1_shift);
      hist1_step_q <= select_step(wait_scaled_q, next_hist1_shift);
      hist1_above_i <= |(wait_above_i & next_hist1_shift);
      hist1_above_q <= |(wait_above_q & next_hist1_shift);
      hist1_below_i <= |(wait_below_i & next_hist1_shift);
      hist1_below_q <= |(wait_below_q & next_hist1_shift);
      hist1_minus_i <= |(wait_minus_i & next_hist1_shift);
      hist1_minus_q <= |(wait_minus_q & next_hist1_shift);
      hist2_valid <= hist1_valid && !history_clear;
      hist2_gain_i <= hist1_gain_i;
      hist2_gain_q <= hist1_gain_q;
      hist2_count <= hist1_count;
      hist2_prev_i <= hist1_prev_i;
      hist2_prev_q <= hist1_prev_q;
      hist2_sum_i <= saturated_add(
        hist1_gain_i,
        select_step(wait_scaled_i, next_hist2_shift),
        |(wait_above_i & next_hist2_shift),
        |(wait_below_i & next_hist2_shift),
        |(wait_minus_i & next_hist2_shift)
      );
      hist2_sum_q <= saturated_add(
        hist1_gain_q,
        select_step(wait_scaled_q, next_hist2_shift),
        |(wait_above_q & next_hist2_shift),
        |(wait_below_q & next_hist2_shift),
        |(wait_minus_q & next_hist2_shift)
      );
    end
  end

  assign history_valid = hist1_valid || hist2_valid;

endmodule
