// Update engine of one tap: projects each error onto the tap's sample, scales
// it by the slope into the step T and runs the read-modify-write loop on the
// shadow and count tables. The live gain of every updated bin is read one
// cycle ahead of the loop's reads, and the secant terms of first hits after a
// commit are summed. The registers run on a gated clock that stops when idle.

module dpd_update_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        adapt_run,
  output logic        adapt_idle,
  input  logic        upd_valid,
  input  logic [7:0]  upd_bin,
  input  logic [11:0] upd_err_i,
  input  logic [11:0] upd_err_q,
  input  logic [11:0] upd_ref_i,
  input  logic [11:0] upd_ref_q,
  input  logic [15:0] slope_i,
  input  logic [15:0] slope_q,
  input  logic [3:0]  shift_base,
  output logic        shadow_rd_en,
  output logic [7:0]  shadow_rd_addr,
  input  logic [31:0] shadow_rd_data,
  output logic        count_rd_en,
  output logic [7:0]  count_rd_addr,
  input  logic [31:0] count_rd_data,
  output logic        live_rd_en,
  output logic [7:0]  live_rd_addr,
  // Bits 15:14 and 31:30 only repeat the gains' sign bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] live_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        shadow_wr_en,
  output logic [7:0]  shadow_wr_addr,
  output logic [31:0] shadow_wr_data,
  output logic        count_wr_en,
  output logic [7:0]  count_wr_addr,
  output logic [31:0] count_wr_data,
  input  logic        secant_clear,
  input  logic        secant_hold,
  output logic [47:0] secant_num_i,
  output logic [47:0] secant_num_q,
  output logic [47:0] secant_den,
  output logic [15:0] secant_terms
);

  // Sums saturate at 48 bits. DEN only grows, so it stops at the largest positive value.
  function automatic logic [47:0] saturating_sum(input logic [47:0] sum, input logic [47:0] term);
    logic [47:0] total;
    total = sum + term;
    if (!sum[47] && !term[47] && total[47]) begin
      saturating_sum = 48'h7fff_ffff_ffff;
    end else if (sum[47] && term[47] && !total[47]) begin
      saturating_sum = 48'h8000_0000_0000;
    end else begin
      saturating_sum = total;
    end
  endfunction

  logic               gated_clk;
  logic               clock_enable;

  logic               accept_valid;
  logic [7:0]         accept_bin;
  logic signed [11:0] accept_err_i;
  logic signed [11:0] accept_err_q;
  logic signed [11:0] accept_ref_i;
  logic signed [11:0] accept_ref_q;
  logic signed [15:0] accept_slope_i;
  logic signed [15:0] accept_slope_q;
  logic [3:0]         accept_base;

  logic signed [24:0] correlation_i;
  logic signed [24:0] correlation_q;
  logic signed [13:0] correlation_shifted_i;
  logic signed [13:0] correlation_shifted_q;
  logic signed [11:0] projection_next_i;
  logic signed [11:0] projection_next_q;

  logic               project_valid;
  logic [7:0]         project_bin;
  logic signed [11:0] project_i;
  logic signed [11:0] project_q;
  logic signed [15:0] project_slope_i;
  logic signed [15:0] project_slope_q;
  logic [3:0]         project_base;

  logic signed [28:0] product_next_i;
  logic signed [28:0] product_next_q;

  logic               read_valid;
  logic [7:0]         read_bin;
  logic signed [28:0] read_product_i;
  logic signed [28:0] read_product_q;
  logic [11:0]        read_projection_i;
  logic [11:0]        read_projection_q;
  logic [3:0]         read_base;
  logic [3:0]         round_shift;
  logic signed [29:0] rounded_i;
  logic signed [29:0] rounded_q;
  logic signed [29:0] scaled_i;
  logic signed [29:0] scaled_q;
  logic [15:0]        step_i;
  logic [15:0]        step_q;

  logic               read_pending;
  logic               loop_write_enable;
  logic               history_valid;
  logic               history_clear;
  logic [13:0]        old_gain_i;
  logic [13:0]        old_gain_q;
  logic [11:0]        old_prev_i;
  logic [11:0]        old_prev_q;
  logic [13:0]        live_gain_i;
  logic [13:0]        live_gain_q;
  logic [13:0]        live_data_i;
  logic [13:0]        live_data_q;
  logic               first_hit;

  logic               delta_valid;
  logic signed [14:0] delta_gain_i;
  logic signed [14:0] delta_gain_q;
  logic signed [12:0] delta_projection_i;
  logic signed [12:0] delta_projection_q;

  logic               term_valid;
  logic signed [28:0] term_num_i;
  logic signed [28:0] term_num_q;
  logic [25:0]        term_den;
  logic               step_nonzero;

  // Clock gate
  assign clock_enable = (upd_valid && adapt_run)
                        || !adapt_idle
                        || history_valid
                        || delta_valid
                        || term_valid
                        || secant_clear;

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Accept
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
      accept_bin <= '0;
      accept_err_i <= '0;
      accept_err_q <= '0;
      accept_ref_i <= '0;
      accept_ref_q <= '0;
      accept_slope_i <= '0;
      accept_slope_q <= '0;
      accept_base <= '0;
    end else begin
      accept_valid <= upd_valid && adapt_run;
      accept_bin <= upd_bin;
      accept_err_i <= upd_err_i;
      accept_err_q <= upd_err_q;
      accept_ref_i <= upd_ref_i;
      accept_ref_q <= upd_ref_q;
      accept_slope_i <= slope_i;
      accept_slope_q <= slope_q;
      accept_base <= shift_base;
    end
  end

  // Projection q = sat_12((e * conj(r)) >>> 11)
  assign correlation_i = accept_err_i * accept_ref_i + accept_err_q * accept_ref_q;
  assign correlation_q = accept_err_q * accept_ref_i - accept_err_i * accept_ref_q;
  assign correlation_shifted_i = 14'(correlation_i >>> 11);
  assign correlation_shifted_q = 14'(correlation_q >>> 11);

  always_comb begin
    if (correlation_shifted_i > 14'sd2047) begin
      projection_next_i = 12'sd2047;
    end else if (correlation_shifted_i < -14'sd2048) begin
      projection_next_i = -12'sd2048;
    end else begin
      projection_next_i = correlation_shifted_i[11:0];
    end
  end

  always_comb begin
    if (correlation_shifted_q > 14'sd2047) begin
      projection_next_q = 12'sd2047;
    end else if (correlation_shifted_q < -14'sd2048) begin
      projection_next_q = -12'sd2048;
    end else begin
      projection_next_q = correlation_shifted_q[11:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      project_valid <= 1'b0;
      project_bin <= '0;
      project_i <= '0;
      project_q <= '0;
      project_slope_i <= '0;
      project_slope_q <= '0;
      project_base <= '0;
    end else begin
      project_valid <= accept_valid;
      project_bin <= accept_bin;
      project_i <= projection_next_i;
      project_q <= projection_next_q;
      project_slope_i <= accept_slope_i;
      project_slope_q <= accept_slope_q;
      project_base <= accept_base;
    end
  end

  // Step product s * q
  assign product_next_i = project_slope_i * project_i - project_slope_q * project_q;
  assign product_next_q = project_slope_i * project_q + project_slope_q * project_i;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bin <= '0;
      read_product_i <= '0;
      read_product_q <= '0;
      read_projection_i <= '0;
      read_projection_q <= '0;
      read_base <= '0;
    end else begin
      read_valid <= project_valid;
      read_bin <= project_bin;
      read_product_i <= product_next_i;
      read_product_q <= product_next_q;
      read_projection_i <= project_i;
      read_projection_q <= project_q;
      read_base <= project_base;
    end
  end

  // Step T = sat_16((s * q + 2^(B-1)) >>> B), B = max(1, SHIFT_BASE)
  assign round_shift = (read_base == 4'd0) ? 4'd1 : read_base;
  assign rounded_i = 30'(read_product_i) + (30'sd1 <<< (round_shift - 4'd1));
  assign rounded_q = 30'(read_product_q) + (30'sd1 <<< (round_shift - 4'd1));
  assign scaled_i = rounded_i >>> round_shift;
  assign scaled_q = rounded_q >>> round_shift;

  always_comb begin
    if (scaled_i > 30'sd32767) begin
      step_i = 16'h7fff;
    end else if (scaled_i < -30'sd32768) begin
      step_i = 16'h8000;
    end else begin
      step_i = scaled_i[15:0];
    end
  end

  always_comb begin
    if (scaled_q > 30'sd32767) begin
      step_q = 16'h7fff;
    end else if (scaled_q < -30'sd32768) begin
      step_q = 16'h8000;
    end else begin
      step_q = scaled_q[15:0];
    end
  end

  // Table reads. The live table does not change while adaptation runs, so it is read a cycle early.
  assign live_rd_en = project_valid;
  assign live_rd_addr = project_bin;
  assign shadow_rd_en = read_valid;
  assign shadow_rd_addr = read_bin;
  assign count_rd_en = read_valid;
  assign count_rd_addr = read_bin;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_gain_i <= '0;
      live_gain_q <= '0;
      live_data_i <= '0;
      live_data_q <= '0;
    end else begin
      live_gain_i <= live_rd_data[13:0];
      live_gain_q <= live_rd_data[29:16];
      live_data_i <= live_gain_i;
      live_data_q <= live_gain_q;
    end
  end

  // Read-modify-write loop
  dpd_update_loop u_loop (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .history_clear     (history_clear),
    .read_valid        (read_valid),
    .read_bin          (read_bin),
    .step_i            (step_i),
    .step_q            (step_q),
    .live_gain_i       (live_gain_i),
    .live_gain_q       (live_gain_q),
    .projection_i      (read_projection_i),
    .projection_q      (read_projection_q),
    .shadow_rd_data    (shadow_rd_data),
    .count_rd_data     (count_rd_data),
    .loop_write_enable (loop_write_enable),
    .write_bin         (shadow_wr_addr),
    .shadow_wr_data    (shadow_wr_data),
    .count_wr_data     (count_wr_data),
    .old_gain_i        (old_gain_i),
    .old_gain_q        (old_gain_q),
    .old_prev_i        (old_prev_i),
    .old_prev_q        (old_prev_q),
    .history_valid     (history_valid)
  );

  assign shadow_wr_en = loop_write_enable;
  assign count_wr_en = loop_write_enable;
  assign count_wr_addr = shadow_wr_addr;

  // Pause and hand-over
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  assign adapt_idle = !(accept_valid || project_valid || read_valid || read_pending || loop_write_enable);

  // Port 0 can pass to another writer only in this state, so the loop forgets its history here.
  assign history_clear = !adapt_run && adapt_idle;

  // Secant differences dG = G_live - G and dq = q - prev, at the first hit after a commit
  assign first_hit = loop_write_enable && count_wr_data[7:0] == 8'd1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      delta_gain_i <= '0;
      delta_gain_q <= '0;
      delta_projection_i <= '0;
      delta_projection_q <= '0;
    end else begin
      delta_valid <= first_hit;
      delta_gain_i <= signed'({live_data_i[13], live_data_i}) - signed'({old_gain_i[13], old_gain_i});
      delta_gain_q <= signed'({live_data_q[13], live_data_q}) - signed'({old_gain_q[13], old_gain_q});
      delta_projection_i <= signed'({count_wr_data[19], count_wr_data[19:8]}) - signed'({old_prev_i[11], old_prev_i});
      delta_projection_q <= signed'({count_wr_data[31], count_wr_data[31:20]}) - signed'({old_prev_q[11], old_prev_q});
    end
  end

  // Secant terms dG * conj(dq) and |dq|^2, for a step that is not zero
  assign step_nonzero = delta_gain_i != '0 || delta_gain_q != '0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_num_i <= '0;
      term_num_q <= '0;
      term_den <= '0;
    end else begin
      term_valid <= delta_valid && step_nonzero;
      term_num_i <= delta_gain_i * delta_projection_i + delta_gain_q * delta_projection_q;
      term_num_q <= delta_gain_q * delta_projection_i - delta_gain_i * delta_projection_q;
      term_den <= 26'(delta_projection_i * delta_projection_i + delta_projection_q * delta_projection_q);
    end
  end

  // Secant sums. A term that lands with secant_clear starts the new sums. A term
  // that lands while secant_hold is high is dropped, so the sums stay still while
  // the estimator divides them at a block end.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      secant_num_i <= '0;
      secant_num_q <= '0;
      secant_den <= '0;
      secant_terms <= '0;
    end else if (secant_clear) begin
      secant_num_i <= term_valid ? 48'(term_num_i) : '0;
      secant_num_q <= term_valid ? 48'(term_num_q) : '0;
      secant_den <= term_valid ? 48'(term_den) : '0;
      secant_terms <= term_valid ? 16'd1 : '0;
    end else if (term_valid && !secant_hold) begin
      secant_num_i <= saturating_sum(secant_num_i, 48'(term_num_i));
      secant_num_q <= saturating_sum(secant_num_q, 48'(term_num_q));
      secant_den <= saturating_sum(secant_den, 48'(term_den));
      secant_terms <= (secant_terms == 16'hffff) ? secant_terms : secant_terms + 16'd1;
    end
  end

endmodule
