// Feedback aligner. Observation samples leave the FIFO one per cycle, are
// interpolated with the sample before by FRACTION, corrected in gain and phase
// by c, and paired with the reference history at INTEGER, which gives the
// error e and each tap's reference sample and bin. The history is a clock-gated
// shift register that advances when a sample leaves tx_out. Only the entry at
// INTEGER - 1 is selected from it, and the three older entries of the window
// follow that entry through a short line, so a change of INTEGER leaves the
// line stale until three more samples have advanced it.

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
  input  logic        block_busy,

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

  output logic        flush,
  output logic        fifo_overflow
);

  localparam int HISTORY_DEPTH = 61;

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
  logic               product_valid;
  logic [12:0]        product_fi_i;
  logic [12:0]        product_fi_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= fi_valid;
    end
  end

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

  // Pairing window
  logic [31:0] entry [HISTORY_DEPTH + 1];
  logic [31:0] window_m1;
  logic [31:0] window_0;
  logic [31:0] window_p1;
  logic [31:0] window_p2;
  logic        advanced;
  logic [5:0]  window_integer;
  logic [1:0]  stale_count;

  // Entry 0 is the sample entering the history in this cycle, so INTEGER 0
  // still has a newer neighbour for the lag -1 correlation.
  always_comb begin
    entry[0] = {ref_bin, ref_q, ref_i};
    for (int index = 1; index <= HISTORY_DEPTH; index++) begin
      entry[index] = history[index - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_m1 <= '0;
      window_0 <= '0;
      window_p1 <= '0;
      window_p2 <= '0;
      advanced <= 1'b0;
      window_integer <= '0;
      stale_count <= '0;
    end else begin
      window_m1 <= entry[delay_integer];
      advanced <= ref_valid;
      if (advanced) begin
        window_0 <= window_m1;
        window_p1 <= window_0;
        window_p2 <= window_p1;
      end
      window_integer <= delay_integer;
      if (window_integer != delay_integer) begin
        stale_count <= 2'd3;
      end else if (advanced && stale_count != 2'd0) begin
        stale_count <= stale_count - 2'd1;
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
  assign pair_ok = product_valid && !flush && stale_count == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      upd_valid <= 1'b0;
    end else begin
      est_valid <= pair_ok;
      upd_valid <= pair_ok && !block_busy;
    end
  end

  always_ff @(posedge clk) begin
    upd_err_i <= sat12(error_i);
    upd_err_q <= sat12(error_q);
    est_z_i <= z_i[11:4];
    est_z_q <= z_q[11:4];
    est_fi_i <= product_fi_i;
    est_fi_q <= product_fi_q;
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
