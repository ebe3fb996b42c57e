// Update loop of one tap in its plain form, the reference for every restructured loop.
// A read issued in cycle t has its data registered at t+1 and its write
// presented in that cycle, captured by the SRAM at t+2. The two writes before
// it have not reached the data we read, so they are forwarded from a two-entry
// history, matched on bin and write enable. The live gain arrives registered
// one cycle after the read is issued, with the step T alongside the read.

module dpd_update_loop_ref (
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

  logic               wait_valid;
  logic [7:0]         wait_bin;
  logic [15:0]        wait_step_i;
  logic [15:0]        wait_step_q;
  logic [11:0]        wait_projection_i;
  logic [11:0]        wait_projection_q;

  logic               data_valid;
  logic [7:0]         data_bin;
  logic [15:0]        data_step_i;
  logic [15:0]        data_step_q;
  logic [13:0]        data_live_i;
  logic [13:0]        data_live_q;
  logic [11:0]        data_projection_i;
  logic [11:0]        data_projection_q;
  logic [13:0]        memory_gain_i;
  logic [13:0]        memory_gain_q;
  logic [7:0]         memory_count;
  logic [11:0]        memory_prev_i;
  logic [11:0]        memory_prev_q;

  logic               hist1_valid;
  logic [7:0]         hist1_bin;
  logic [13:0]        hist1_gain_i;
  logic [13:0]        hist1_gain_q;
  logic [7:0]         hist1_count;
  logic [11:0]        hist1_prev_i;
  logic [11:0]        hist1_prev_q;

  logic               hist2_valid;
  logic [7:0]         hist2_bin;
  logic [13:0]        hist2_gain_i;
  logic [13:0]        hist2_gain_q;
  logic [7:0]         hist2_count;
  logic [11:0]        hist2_prev_i;
  logic [11:0]        hist2_prev_q;

  logic               forward_match_1;
  logic               forward_match_2;
  logic [7:0]         source_count;
  logic [2:0]         count_msb;
  logic [6:0]         rounding;
  logic signed [17:0] difference_i;
  logic signed [17:0] difference_q;
  logic signed [17:0] weighted_i;
  logic signed [17:0] weighted_q;
  logic [18:0]        sum_i;
  logic [18:0]        sum_q;
  logic [13:0]        gain_next_i;
  logic [13:0]        gain_next_q;
  logic [7:0]         count_next;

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

  // Registered read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_bin <= '0;
      data_step_i <= '0;
      data_step_q <= '0;
      data_live_i <= '0;
      data_live_q <= '0;
      data_projection_i <= '0;
      data_projection_q <= '0;
      memory_gain_i <= '0;
      memory_gain_q <= '0;
      memory_count <= '0;
      memory_prev_i <= '0;
      memory_prev_q <= '0;
    end else begin
      data_valid <= wait_valid;
      data_bin <= wait_bin;
      data_step_i <= wait_step_i;
      data_step_q <= wait_step_q;
      data_live_i <= live_gain_i;
      data_live_q <= live_gain_q;
      data_projection_i <= wait_projection_i;
      data_projection_q <= wait_projection_q;
      memory_gain_i <= shadow_rd_data[13:0];
      memory_gain_q <= shadow_rd_data[29:16];
      memory_count <= count_rd_data[7:0];
      memory_prev_i <= count_rd_data[19:8];
      memory_prev_q <= count_rd_data[31:20];
    end
  end

  // Forward from the last two writes
  assign forward_match_1 = hist1_valid && hist1_bin == data_bin;
  assign forward_match_2 = hist2_valid && hist2_bin == data_bin;

  always_comb begin
    if (forward_match_1) begin
      old_gain_i = hist1_gain_i;
      old_gain_q = hist1_gain_q;
      source_count = hist1_count;
      old_prev_i = hist1_prev_i;
      old_prev_q = hist1_prev_q;
    end else if (forward_match_2) begin
      old_gain_i = hist2_gain_i;
      old_gain_q = hist2_gain_q;
      source_count = hist2_count;
      old_prev_i = hist2_prev_i;
      old_prev_q = hist2_prev_q;
    end else begin
      old_gain_i = memory_gain_i;
      old_gain_q = memory_gain_q;
      source_count = memory_count;
      old_prev_i = memory_prev_i;
      old_prev_q = memory_prev_q;
    end
  end

  // Weight 2^-n from the occupancy count, rounded
  always_comb begin
    count_msb = 3'd0;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      if (source_count[bit_index]) begin
        count_msb = 3'(bit_index);
      end
    end
  end

  assign rounding = (count_msb == 3'd0) ? 7'd0 : 7'd1 << (count_msb - 3'd1);

  assign difference_i = 18'(signed'(data_live_i)) + 18'(signed'(data_step_i)) - 18'(signed'(old_gain_i)) + 18'(rounding);
  assign difference_q = 18'(signed'(data_live_q)) + 18'(signed'(data_step_q)) - 18'(signed'(old_gain_q)) + 18'(rounding);
  assign weighted_i = difference_i >>> count_msb;
  assign weighted_q = difference_q >>> count_msb;

  // Add and saturate
  assign sum_i = {{5{old_gain_i[13]}}, old_gain_i} + {weighted_i[17], weighted_i};
  assign sum_q = {{5{old_gain_q[13]}}, old_gain_q} + {weighted_q[17], weighted_q};

  always_comb begin
    if (!sum_i[18] && sum_i[17:13] != '0) begin
      gain_next_i = 14'h1fff;
    end else if (sum_i[18] && sum_i[17:13] != '1) begin
      gain_next_i = 14'h2000;
    end else begin
      gain_next_i = sum_i[13:0];
    end
  end

  always_comb begin
    if (!sum_q[18] && sum_q[17:13] != '0) begin
      gain_next_q = 14'h1fff;
    end else if (sum_q[18] && sum_q[17:13] != '1) begin
      gain_next_q = 14'h2000;
    end else begin
      gain_next_q = sum_q[13:0];
    end
  end

  assign count_next = (source_count == 8'd255) ? 8'd255 : source_count + 8'd1;

  // Write
  assign loop_write_enable = data_valid;
  assign write_bin = data_bin;
  assign shadow_wr_data = {{2{gain_next_q[13]}}, gain_next_q, {2{gain_next_i[13]}}, gain_next_i};
  assign count_wr_data = {data_projection_q, data_projection_i, count_next};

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
      hist2_valid <= 1'b0;
      hist2_bin <= '0;
      hist2_gain_i <= '0;
      hist2_gain_q <= '0;
      hist2_count <= '0;
      hist2_prev_i <= '0;
      hist2_prev_q <= '0;
    end else begin
      hist1_valid <= loop_write_enable && !history_clear;
      hist1_bin <= write_bin;
      hist1_gain_i <= gain_next_i;
      hist1_gain_q <= gain_next_q;
      hist1_count <= count_next;
      hist1_prev_i <= data_projection_i;
      hist1_prev_q <= data_projection_q;
      hist2_valid <= hist1_valid && !history_clear;
      hist2_bin <= hist1_bin;
      hist2_gain_i <= hist1_gain_i;
      hist2_gain_q <= hist1_gain_q;
      hist2_count <= hist1_count;
      hist2_prev_i <= hist1_prev_i;
      hist2_prev_q <= hist1_prev_q;
    end
  end

  assign history_valid = hist1_valid || hist2_valid;

endmodule
