// Estimator. Over a capture block it sums the lag-0 correlation of reference
// and interpolated feedback, the feedback and error powers, and two coarse
// correlations that compare the lags on either side. At the block end it
// lets the taps' secant sums settle, holds them, and runs its divisions
// one after the other on the shared divider: c from the lag-0 correlation,
// then each tap's slope, which is replaced only after at least 16 secant terms
// and with a positive I part. FRACTION moves one step, ERROR_POWER and BLOCK_COUNT
// are written, a commit may start, and a new block begins.

module dpd_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        est_valid,
  input  logic [12:0] est_fi_i,
  input  logic [12:0] est_fi_q,
  input  logic [7:0]  est_z_i,
  input  logic [7:0]  est_z_q,
  input  logic [11:0] est_ref_m1_i,
  input  logic [11:0] est_ref_m1_q,
  input  logic [11:0] est_ref_0_i,
  input  logic [11:0] est_ref_0_q,
  input  logic [11:0] est_ref_p1_i,
  input  logic [11:0] est_ref_p1_q,
  input  logic [11:0] est_err_i,
  input  logic [11:0] est_err_q,
  input  logic        est_side_valid,
  input  logic        flush,
  input  logic        pairing_lost,

  input  logic [15:0] block_length,
  input  logic        align_en,
  input  logic        secant_en,
  input  logic        auto_commit,
  input  logic [5:0]  delay_integer,
  input  logic [7:0]  delay_fraction,

  input  logic [47:0] secant0_num_i,
  input  logic [47:0] secant0_num_q,
  input  logic [47:0] secant0_den,
  input  logic [15:0] secant0_terms,
  input  logic [47:0] secant1_num_i,
  input  logic [47:0] secant1_num_q,
  input  logic [47:0] secant1_den,
  input  logic [15:0] secant1_terms,
  input  logic [47:0] secant2_num_i,
  input  logic [47:0] secant2_num_q,
  input  logic [47:0] secant2_den,
  input  logic [15:0] secant2_terms,

  output logic        block_start,
  output logic        block_done,
  output logic        secant_clear,
  output logic        secant_hold,
  output logic        commit_start,
  output logic        delay_load,
  output logic [5:0]  new_delay_integer,
  output logic [7:0]  new_delay_fraction,
  output logic        gain_load,
  output logic [15:0] new_gain_i,
  output logic [15:0] new_gain_q,
  output logic [2:0]  slope_load,
  output logic [15:0] new_slope_i,
  output logic [15:0] new_slope_q,
  output logic [31:0] error_power,
  output logic [15:0] block_count
);

  localparam logic [5:0]  MAX_INTEGER = 6'd61;
  localparam logic [8:0]  FRACTION_STEP = 9'd16;
  localparam logic [4:0]  SETTLE_LAST = 5'd31;
  localparam logic [15:0] MIN_BLOCK = 16'd64;
  localparam logic [15:0] MIN_TERMS = 16'd16;

  typedef enum logic [2:0] {
    RESTART,
    COLLECT,
    SETTLE,
    DIVIDE,
    WAIT,
    FINISH
  } state_t;

  state_t      state;
  logic [15:0] count;
  logic [15:0] count_last;
  logic        accept;
  logic        block_end;
  logic [2:0]  job;
  logic        job_enabled;

  // CONTROL bits taken with the block's last sample. A host write during the
  // divisions would otherwise split one result between two settings.
  logic        align_held;
  logic        secant_held;
  logic        commit_held;

  assign count_last = ((block_length < MIN_BLOCK) ? MIN_BLOCK : block_length) - 16'd1;
  assign accept = est_valid && state == COLLECT;
  // A BLOCK_LENGTH written below the running count ends the block with its
  // next sample, so the compare is not an equality.
  assign block_end = accept && count >= count_last;
  assign secant_clear = block_start;
  assign secant_hold = state == DIVIDE || state == WAIT || state == FINISH;

  // Products
  logic               product_clk;
  logic               product_valid;
  logic signed [24:0] corr_ii;
  logic signed [24:0] corr_qq;
  logic signed [24:0] corr_qi;
  logic signed [24:0] corr_iq;
  logic [22:0]        fi_square_i;
  logic [22:0]        fi_square_q;
  logic [22:0]        err_square_i;
  logic [22:0]        err_square_q;
  logic signed [17:0] side_term;
  logic signed [16:0] center_term;
  logic signed [8:0]  side_diff_i;
  logic signed [8:0]  side_diff_q;

  dpd_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  assign side_diff_i = 9'(($signed({est_ref_m1_i[11], est_ref_m1_i}) - $signed({est_ref_p1_i[11], est_ref_p1_i})) >>> 4);
  assign side_diff_q = 9'(($signed({est_ref_m1_q[11], est_ref_m1_q}) - $signed({est_ref_p1_q[11], est_ref_p1_q})) >>> 4);

  // Each product is registered on its own to keep the stage to one
  // multiplier. The interpolated feedback stays within 2049 in magnitude, so
  // its square fits 23 bits. The side and centre correlations only steer
  // FRACTION, so they take the top eight or nine bits of each operand.
  always_ff @(posedge product_clk) begin
    corr_ii <= $signed(est_ref_0_i) * $signed(est_fi_i);
    corr_qq <= $signed(est_ref_0_q) * $signed(est_fi_q);
    corr_qi <= $signed(est_ref_0_q) * $signed(est_fi_i);
    corr_iq <= $signed(est_ref_0_i) * $signed(est_fi_q);
    fi_square_i <= 23'($signed(est_fi_i) * $signed(est_fi_i));
    fi_square_q <= 23'($signed(est_fi_q) * $signed(est_fi_q));
    err_square_i <= 23'($signed(est_err_i) * $signed(est_err_i));
    err_square_q <= 23'($signed(est_err_q) * $signed(est_err_q));
    if (est_side_valid) begin
      side_term <= $signed(est_z_i) * side_diff_i + $signed(est_z_q) * side_diff_q;
    end else begin
      side_term <= '0;
    end
    center_term <= $signed(est_z_i) * $signed(est_ref_0_i[11:4]) + $signed(est_z_q) * $signed(est_ref_0_q[11:4]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= accept;
    end
  end

  // Accumulators
  logic               sum_clk;
  logic signed [40:0] corr_i;
  logic signed [40:0] corr_q;
  logic [39:0]        fi_power;
  logic [38:0]        err_power;
  logic signed [33:0] side;
  logic signed [32:0] center;

  dpd_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid || block_start),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_i <= '0;
      corr_q <= '0;
      fi_power <= '0;
      err_power <= '0;
      side <= '0;
      center <= '0;
    end else if (block_start) begin
      corr_i <= '0;
      corr_q <= '0;
      fi_power <= '0;
      err_power <= '0;
      side <= '0;
      center <= '0;
    end else begin
      corr_i <= corr_i + 41'(corr_ii) + 41'(corr_qq);
      corr_q <= corr_q + 41'(corr_qi) - 41'(corr_iq);
      fi_power <= fi_power + 40'(fi_square_i) + 40'(fi_square_q);
      err_power <= err_power + 39'(err_square_i) + 39'(err_square_q);
      side <= side + 34'(side_term);
      center <= center + 33'(center_term);
    end
  end

  // Divisions
  logic [47:0] dividend;
  logic [47:0] divisor;
  logic [15:0] terms;
  logic        divide_start;
  logic        divide_done;
  logic [15:0] quotient;
  logic [15:0] quotient_held;

  always_comb begin
    case (job)
      3'd0: dividend = {{7{corr_i[40]}}, corr_i};
      3'd1: dividend = {{7{corr_q[40]}}, corr_q};
      3'd2: dividend = secant0_num_i;
      3'd3: dividend = secant0_num_q;
      3'd4: dividend = secant1_num_i;
      3'd5: dividend = secant1_num_q;
      3'd6: dividend = secant2_num_i;
      default: dividend = secant2_num_q;
    endcase
    case (job[2:1])
      2'd0: divisor = {8'd0, fi_power};
      2'd1: divisor = secant0_den;
      2'd2: divisor = secant1_den;
      default: divisor = secant2_den;
    endcase
    case (job[2:1])
      2'd1: terms = secant0_terms;
      2'd2: terms = secant1_terms;
      default: terms = secant2_terms;
    endcase
    if (job[2:1] == 2'd0) begin
      job_enabled = align_held && fi_power != '0;
    end else begin
      job_enabled = secant_held && divisor != '0 && terms >= MIN_TERMS;
    end
  end

  assign divide_start = state == DIVIDE && job_enabled;

  dpd_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (dividend),
    .divisor  (divisor),
    .negate   (job[2:1] != 2'd0),
    .done     (divide_done),
    .quotient (quotient)
  );

  assign new_gain_i = quotient_held;
  assign new_gain_q = quotient;
  assign new_slope_i = quotient_held;
  assign new_slope_q = quotient;

  // Fraction step
  logic signed [33:0] threshold;
  logic               side_strong;
  logic               step_up;
  logic               step_down;
  logic [8:0]         fraction_up;
  logic [8:0]         fraction_down;

  assign threshold = 34'(center >>> 4);
  assign side_strong = center > 33'sd0 && (side > threshold || -side > threshold);
  assign step_up = align_held && side_strong && !side[33];
  assign step_down = align_held && side_strong && side[33];
  assign fraction_up = {1'b0, delay_fraction} + FRACTION_STEP;
  assign fraction_down = {1'b0, delay_fraction} - FRACTION_STEP;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESTART;
      count <= '0;
      job <= '0;
      align_held <= 1'b0;
      secant_held <= 1'b0;
      commit_held <= 1'b0;
      block_start <= 1'b0;
      block_done <= 1'b0;
      commit_start <= 1'b0;
      delay_load <= 1'b0;
      new_delay_integer <= '0;
      new_delay_fraction <= '0;
      gain_load <= 1'b0;
      slope_load <= '0;
      quotient_held <= '0;
      error_power <= '0;
      block_count <= '0;
    end else begin
      block_start <= 1'b0;
      block_done <= 1'b0;
      commit_start <= 1'b0;
      delay_load <= 1'b0;
      gain_load <= 1'b0;
      slope_load <= '0;
      case (state)
        RESTART: begin
          if (!flush) begin
            state <= COLLECT;
            block_start <= 1'b1;
            count <= '0;
          end
        end
        COLLECT: begin
          if (flush || pairing_lost) begin
            state <= RESTART;
          end else if (block_end) begin
            state <= SETTLE;
            count <= '0;
            align_held <= align_en;
            secant_held <= secant_en;
            commit_held <= auto_commit;
          end else if (accept) begin
            count <= count + 16'd1;
          end
        end
        SETTLE: begin
          count <= count + 16'd1;
          if (count[4:0] == SETTLE_LAST) begin
            state <= DIVIDE;
            job <= '0;
          end
        end
        DIVIDE: begin
          if (job_enabled) begin
            state <= WAIT;
          end else if (job == 3'd7) begin
            state <= FINISH;
          end else begin
            job <= job + 3'd1;
          end
        end
        WAIT: begin
          if (divide_done) begin
            if (!job[0]) begin
              quotient_held <= quotient;
            end else if (job[2:1] == 2'd0) begin
              gain_load <= 1'b1;
            end else begin
              slope_load[job[2:1] - 2'd1] <= !quotient_held[15] && quotient_held != '0;
            end
            if (job == 3'd7) begin
              state <= FINISH;
            end else begin
              state <= DIVIDE;
              job <= job + 3'd1;
            end
          end
        end
        default: begin
          state <= COLLECT;
          block_start <= 1'b1;
          block_done <= 1'b1;
          count <= '0;
          commit_start <= commit_held;
          error_power <= {1'b0, err_power[38:8]};
          block_count <= block_count + 16'd1;
          if (step_up) begin
            delay_load <= !fraction_up[8] || delay_integer != 6'd0;
            new_delay_integer <= fraction_up[8] ? delay_integer - 6'd1 : delay_integer;
            new_delay_fraction <= fraction_up[7:0];
          end else if (step_down) begin
            delay_load <= !fraction_down[8] || delay_integer != MAX_INTEGER;
            new_delay_integer <= fraction_down[8] ? delay_integer + 6'd1 : delay_integer;
            new_delay_fraction <= fraction_down[7:0];
          end
        end
      endcase
    end
  end

endmodule
