// Feedback aligner. Observation samples leave the FIFO one per cycle, are
// interpolated with the sample before by FRACTION and corrected in gain and
// phase by c. Each one is paired by count with the reference history: an
// outstanding counter tracks the transmitted samples not yet paired, and the
// pair takes the four history entries from outstanding - 2 + INTEGER on
// through one funnel select. Losing count sends a PAIRING_LOST pulse and
// discards errors until the estimator starts its next block.

module dpd_feedback_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        obs_clk,
  input  logic        obs_rst_n,
  input  logic        obs_valid,
  input  logic [11:0] obs_i,
  input  logic [11:0] obs_q,

  input  logic        ref_valid,
  input  logic [11:0] ref_i,
  input  logic [11:0] ref_q,
  input  logic [7:0]  ref_bin,

  input  logic [5:0]  delay_integer,
  input  logic [7:0]  delay_fraction,
  input  logic [15:0] gain_i,
  input  logic [15:0] gain_q,
  input  logic        block_start,

  output logic        upd_valid,
  output logic [11:0] upd_err_i,
  output logic [11:0] upd_err_q,
  output logic [11:0] upd_ref0_i,
  output logic [11:0] upd_ref0_q,
  output logic [11:0] upd_ref1_i,
  output logic [11:0] upd_ref1_q,
  output logic [11:0] upd_ref2_i,
  output logic [11:0] upd_ref2_q,
  output logic [7:0]  upd_bin0,
  output logic [7:0]  upd_bin1,
  output logic [7:0]  upd_bin2,

  output logic        est_valid,
  output logic [12:0] est_fi_i,
  output logic [12:0] est_fi_q,
  output logic [7:0]  est_z_i,
  output logic [7:0]  est_z_q,
  output logic [11:0] est_ref_m1_i,
  output logic [11:0] est_ref_m1_q,
  output logic [11:0] est_ref_0_i,
  output logic [11:0] est_ref_0_q,
  output logic [11:0] est_ref_p1_i,
  output logic [11:0] est_ref_p1_q,
  output logic [11:0] est_err_i,
  output logic [11:0] est_err_q,
  output logic        est_side_valid,

  output logic        flush,
  output logic        fifo_overflow,
  output logic        pairing_lost
);

  localparam int HISTORY_DEPTH = 64;
  localparam logic [5:0] OUTSTANDING_LAST = 6'd63;
  localparam logic [6:0] LAST_PAIR_INDEX = 7'd61;

  function automatic logic [11:0] sat12(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      return 12'h7FF;
    end else if (value < -18'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // Observation FIFO
  logic        f_valid;
  logic [11:0] f_i;
  logic [11:0] f_q;

  dpd_obs_fifo u_fifo (
    .obs_clk   (obs_clk),
    .obs_rst_n (obs_rst_n),
    .obs_valid (obs_valid),
    .obs_i     (obs_i),
    .obs_q     (obs_q),
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_valid  (f_valid),
    .rd_i      (f_i),
    .rd_q      (f_q),
    .flush     (flush),
    .overflow  (fifo_overflow)
  );

  // Interpolation
  logic [11:0]        prev_i;
  logic [11:0]        prev_q;
  logic signed [12:0] diff_i;
  logic signed [12:0] diff_q;
  logic signed [21:0] scaled_i;
  logic signed [21:0] scaled_q;
  logic signed [12:0] fi_next_i;
  logic signed [12:0] fi_next_q;
  logic               fi_valid;
  logic [12:0]        fi_i;
  logic [12:0]        fi_q;

  assign diff_i = $signed({prev_i[11], prev_i}) - $signed({f_i[11], f_i});
  assign diff_q = $signed({prev_q[11], prev_q}) - $signed({f_q[11], f_q});
  assign scaled_i = diff_i * $signed({1'b0, delay_fraction});
  assign scaled_q = diff_q * $signed({1'b0, delay_fraction});
  assign fi_next_i = $signed({f_i[11], f_i}) + 13'(scaled_i >>> 8);
  assign fi_next_q = $signed({f_q[11], f_q}) + 13'(scaled_q >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_i <= '0;
      prev_q <= '0;
      fi_valid <= 1'b0;
    end else begin
      fi_valid <= f_valid;
      if (flush) begin
        prev_i <= '0;
        prev_q <= '0;
      end else if (f_valid) begin
        prev_i <= f_i;
        prev_q <= f_q;
      end
    end
  end

  // The interpolated value lies between the two samples, so 13 bits hold it.
  always_ff @(posedge clk) begin
    fi_i <= fi_next_i;
    fi_q <= fi_next_q;
  end

  // Gain and phase
  logic signed [28:0] partial_ii;
  logic signed [28:0] partial_qq;
  logic signed [28:0] partial_iq;
  logic signed [28:0] partial_qi;
  logic [12:0]        product_fi_i;
  logic [12:0]        product_fi_q;

  // The four products are registered apart and summed in the next stage,
  // which keeps each stage to one multiplier or one chain of adders.
  always_ff @(posedge clk) begin
    partial_ii <= $signed(fi_i) * $signed(gain_i);
    partial_qq <= $signed(fi_q) * $signed(gain_q);
    partial_iq <= $signed(fi_i) * $signed(gain_q);
    partial_qi <= $signed(fi_q) * $signed(gain_i);
    product_fi_i <= fi_i;
    product_fi_q <= fi_q;
  end

  // Reference history
  logic        history_clk;
  logic [31:0] history [HISTORY_DEPTH];

  dpd_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (ref_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < HISTORY_DEPTH; index++) begin
        history[index] <= '0;
      end
    end else begin
      history[0] <= {ref_bin, ref_q, ref_i};
      for (int index = 1; index < HISTORY_DEPTH; index++) begin
        history[index] <= history[index - 1];
      end
    end
  end

  // Outstanding count
  logic [5:0] outstanding;
  logic       pair;
  logic       lost;
  logic [6:0] pair_index;
  logic       pair_inside;

  assign pair = fi_valid && !flush && outstanding != 6'd0;
  assign lost = fifo_overflow || (outstanding == OUTSTANDING_LAST && ref_valid && !pair);
  assign pair_index = 7'(outstanding) + 7'(delay_integer) - 7'd1;
  assign pair_inside = pair_index <= LAST_PAIR_INDEX;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (flush || lost) begin
      outstanding <= '0;
    end else if (ref_valid && !pair) begin
      outstanding <= outstanding + 6'd1;
    end else if (pair && !ref_valid) begin
      outstanding <= outstanding - 6'd1;
    end
  end

  // Window select. Entry 0 of the funnel stands for index -1, the newer
  // neighbour of a pair at index 0, which is not in the history yet. The
  // select takes entries index - 1 to index + 2 in six shift stages.
  logic [31:0] level6 [67];
  logic [31:0] level5 [35];
  logic [31:0] level4 [20];
  logic [31:0] level3 [11];
  logic [31:0] level2 [7];
  logic [31:0] level1 [5];
  logic [31:0] level0 [4];

  always_comb begin
    level6[0] = '0;
    for (int index = 1; index <= HISTORY_DEPTH; index++) begin
      level6[index] = history[index - 1];
    end
    level6[65] = '0;
    level6[66] = '0;
    for (int index = 0; index < 35; index++) begin
      level5[index] = pair_index[5] ? level6[index + 32] : level6[index];
    end
    for (int index = 0; index < 20; index++) begin
      level4[index] = pair_index[4] ? level5[index + 16] : level5[index];
    end
    for (int index = 0; index < 11; index++) begin
      level3[index] = pair_index[3] ? level4[index + 8] : level4[index];
    end
    for (int index = 0; index < 7; index++) begin
      level2[index] = pair_index[2] ? level3[index + 4] : level3[index];
    end
    for (int index = 0; index < 5; index++) begin
      level1[index] = pair_index[1] ? level2[index + 2] : level2[index];
    end
    for (int index = 0; index < 4; index++) begin
      level0[index] = pair_index[0] ? level1[index + 1] : level1[index];
    end
  end

  // Pairing window
  logic [23:0] window_m1;
  logic [31:0] window_0;
  logic [31:0] window_p1;
  logic [31:0] window_p2;
  logic        window_valid;
  logic        window_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= pair && pair_inside;
    end
  end

  always_ff @(posedge clk) begin
    window_m1 <= level0[0][23:0];
    window_0 <= level0[1];
    window_p1 <= level0[2];
    window_p2 <= level0[3];
    window_side <= pair_index != 7'd0;
  end

  // Loss of count. Errors stay discarded from a loss or a flush until the
  // estimator starts a new block, and the set wins over a block start in the
  // same cycle so that a flush during a block end still waits for the next.
  logic discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairing_lost <= 1'b0;
      discard <= 1'b1;
    end else begin
      pairing_lost <= lost;
      if (flush || lost) begin
        discard <= 1'b1;
      end else if (block_start) begin
        discard <= 1'b0;
      end
    end
  end

  // Error and outputs
  logic signed [29:0] product_i;
  logic signed [29:0] product_q;
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;
  logic [11:0]        z_i;
  logic [11:0]        z_q;
  logic signed [17:0] error_i;
  logic signed [17:0] error_q;
  logic               pair_ok;

  assign product_i = 30'(partial_ii) - 30'(partial_qq);
  assign product_q = 30'(partial_iq) + 30'(partial_qi);
  assign rounded_i = 18'((product_i + 30'sd2048) >>> 12);
  assign rounded_q = 18'((product_q + 30'sd2048) >>> 12);
  assign z_i = sat12(rounded_i);
  assign z_q = sat12(rounded_q);
  assign error_i = $signed({{6{window_0[11]}}, window_0[11:0]}) - $signed({{6{z_i[11]}}, z_i});
  assign error_q = $signed({{6{window_0[23]}}, window_0[23:12]}) - $signed({{6{z_q[11]}}, z_q});
  assign pair_ok = window_valid && !flush && !discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      upd_valid <= 1'b0;
    end else begin
      est_valid <= pair_ok;
      upd_valid <= pair_ok;
    end
  end

  always_ff @(posedge clk) begin
    upd_err_i <= sat12(error_i);
    upd_err_q <= sat12(error_q);
    est_z_i <= z_i[11:4];
    est_z_q <= z_q[11:4];
    est_fi_i <= product_fi_i;
    est_fi_q <= product_fi_q;
    est_side_valid <= window_side;
    est_ref_m1_i <= window_m1[11:0];
    est_ref_m1_q <= window_m1[23:12];
    {upd_bin0, upd_ref0_q, upd_ref0_i} <= window_0;
    {upd_bin1, upd_ref1_q, upd_ref1_i} <= window_p1;
    {upd_bin2, upd_ref2_q, upd_ref2_i} <= window_p2;
  end

  assign est_err_i = upd_err_i;
  assign est_err_q = upd_err_q;
  assign est_ref_0_i = upd_ref0_i;
  assign est_ref_0_q = upd_ref0_q;
  assign est_ref_p1_i = upd_ref1_i;
  assign est_ref_p1_q = upd_ref1_q;

endmodule
