// Marshwort-DPD top level

module marshwort_dpd #(
  parameter int NUM_TAPS = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        tx_in_valid,
  output logic        tx_in_ready,
  input  logic [11:0] tx_in_i,
  input  logic [11:0] tx_in_q,
  output logic        tx_out_valid,
  input  logic        tx_out_ready,
  output logic [13:0] tx_out_i,
  output logic [13:0] tx_out_q,

  input  logic        obs_clk,
  input  logic        obs_rst_n,
  input  logic        obs_valid,
  input  logic [11:0] obs_i,
  input  logic [11:0] obs_q,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        ul_in_valid,
  input  logic        ul_in_frame,
  input  logic [15:0] ul_in_i0,
  input  logic [15:0] ul_in_q0,
  input  logic [15:0] ul_in_i1,
  input  logic [15:0] ul_in_q1,
  output logic        ul_out_valid,
  output logic        ul_out_frame,
  output logic [15:0] ul_out_i0,
  output logic [15:0] ul_out_q0,
  output logic [15:0] ul_out_i1,
  output logic [15:0] ul_out_q1,

  input  logic        test_mode,
  input  logic        scan_en,
  // The chains are stitched after placement, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_n_sync;
  logic obs_rst_n_sync;
  logic reg_rst_n_sync;
  logic obs_side_rst_n;

  dpd_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // A core reset also flushes the write side of the observation FIFO, so
  // the observation domain is reset by either port.
  assign obs_side_rst_n = obs_rst_n && core_rst_n;

  dpd_reset_sync u_obs_rst_sync (
    .clk       (obs_clk),
    .rst_n_in  (obs_side_rst_n),
    .test_mode (test_mode),
    .rst_n_out (obs_rst_n_sync)
  );

  dpd_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  // Transmit path
  logic        init_done;
  logic        pop_return;
  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic [7:0]  smp_bin;
  logic        ref_valid;
  logic [11:0] ref_i;
  logic [11:0] ref_q;
  logic [7:0]  ref_bin;

  dpd_input_stage u_input (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .init_done   (init_done),
    .tx_in_valid (tx_in_valid),
    .tx_in_ready (tx_in_ready),
    .tx_in_i     (tx_in_i),
    .tx_in_q     (tx_in_q),
    .pop_return  (pop_return),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q)
  );

  dpd_index u_index (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_bin   (smp_bin)
  );

  dpd_reference_queue u_refq (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_bin    (smp_bin),
    .pop_return (pop_return),
    .ref_valid  (ref_valid),
    .ref_i      (ref_i),
    .ref_q      (ref_q),
    .ref_bin    (ref_bin)
  );

  // Register port and control
  logic        adapt_enable;
  logic        auto_commit;
  logic        secant_enable;
  logic        align_enable;
  logic [3:0]  shift_base;
  logic [15:0] block_length;
  logic [5:0]  delay_integer;
  logic [7:0]  delay_fraction;
  logic [15:0] gain_i;
  logic [15:0] gain_q;
  logic [15:0] slope0_i;
  logic [15:0] slope0_q;
  logic [15:0] slope1_i;
  logic [15:0] slope1_q;
  logic [15:0] slope2_i;
  logic [15:0] slope2_q;
  logic        host_commit_start;
  logic        auto_commit_start;
  logic        commit_start;
  logic        commit_busy;
  logic        fifo_overflow;
  logic        pairing_lost;

  logic        host_req;
  logic        host_we;
  logic [1:0]  host_tap;
  logic [1:0]  host_table;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;

  // Estimator results
  logic        block_start;
  logic        block_done;
  logic        secant_clear;
  logic        delay_load;
  logic [5:0]  new_delay_integer;
  logic [7:0]  new_delay_fraction;
  logic        gain_load;
  logic [15:0] new_gain_i;
  logic [15:0] new_gain_q;
  logic [2:0]  slope_load;
  logic [15:0] new_slope_i;
  logic [15:0] new_slope_q;
  logic [31:0] error_power;
  logic [15:0] block_count;

  dpd_reg_file u_regs (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n_sync),
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .init_done      (init_done),
    .commit_busy    (commit_busy),
    .fifo_overflow  (fifo_overflow),
    .pairing_lost   (pairing_lost),
    .delay_load     (delay_load),
    .new_delay_integer  (new_delay_integer),
    .new_delay_fraction (new_delay_fraction),
    .gain_load      (gain_load),
    .new_gain_i     (new_gain_i),
    .new_gain_q     (new_gain_q),
    .slope_load     (slope_load),
    .new_slope_i    (new_slope_i),
    .new_slope_q    (new_slope_q),
    .error_power    (error_power),
    .block_count    (block_count),
    .block_done     (block_done),
    .adapt_enable   (adapt_enable),
    .auto_commit    (auto_commit),
    .secant_enable  (secant_enable),
    .align_enable   (align_enable),
    .shift_base     (shift_base),
    .block_length   (block_length),
    .delay_integer  (delay_integer),
    .delay_fraction (delay_fraction),
    .gain_i         (gain_i),
    .gain_q         (gain_q),
    .slope0_i       (slope0_i),
    .slope0_q       (slope0_q),
    .slope1_i       (slope1_i),
    .slope1_q       (slope1_q),
    .slope2_i       (slope2_i),
    .slope2_q       (slope2_q),
    .commit_start   (host_commit_start),
    .host_req       (host_req),
    .host_we        (host_we),
    .host_tap       (host_tap),
    .host_table     (host_table),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata)
  );

  // A commit request while any tap is busy is dropped. Gating it here keeps
  // the taps together, because each tap starts its copy after its own pause.
  assign commit_start = (host_commit_start || auto_commit_start) && !commit_busy;

  // Feedback path
  logic        upd_valid;
  logic [11:0] upd_err_i;
  logic [11:0] upd_err_q;
  logic [11:0] upd_ref0_i;
  logic [11:0] upd_ref0_q;
  logic [11:0] upd_ref1_i;
  logic [11:0] upd_ref1_q;
  logic [11:0] upd_ref2_i;
  logic [11:0] upd_ref2_q;
  logic [7:0]  upd_bin0;
  logic [7:0]  upd_bin1;
  logic [7:0]  upd_bin2;
  logic        est_valid;
  logic [12:0] est_fi_i;
  logic [12:0] est_fi_q;
  logic [11:0] est_ref_m1_i;
  logic [11:0] est_ref_m1_q;
  logic [11:0] est_ref_0_i;
  logic [11:0] est_ref_0_q;
  logic [11:0] est_ref_p1_i;
  logic [11:0] est_ref_p1_q;
  logic [11:0] est_err_i;
  logic [11:0] est_err_q;
  logic        est_side_valid;
  logic [7:0]  est_z_i;
  logic [7:0]  est_z_q;
  logic        flush;
  logic        secant_hold;

  dpd_feedback_aligner u_aligner (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .obs_clk        (obs_clk),
    .obs_rst_n      (obs_rst_n_sync),
    .obs_valid      (obs_valid),
    .obs_i          (obs_i),
    .obs_q          (obs_q),
    .ref_valid      (ref_valid),
    .ref_i          (ref_i),
    .ref_q          (ref_q),
    .ref_bin        (ref_bin),
    .delay_integer  (delay_integer),
    .delay_fraction (delay_fraction),
    .gain_i         (gain_i),
    .gain_q         (gain_q),
    .block_start    (block_start),
    .upd_valid      (upd_valid),
    .upd_err_i      (upd_err_i),
    .upd_err_q      (upd_err_q),
    .upd_ref0_i     (upd_ref0_i),
    .upd_ref0_q     (upd_ref0_q),
    .upd_ref1_i     (upd_ref1_i),
    .upd_ref1_q     (upd_ref1_q),
    .upd_ref2_i     (upd_ref2_i),
    .upd_ref2_q     (upd_ref2_q),
    .upd_bin0       (upd_bin0),
    .upd_bin1       (upd_bin1),
    .upd_bin2       (upd_bin2),
    .est_valid      (est_valid),
    .est_fi_i       (est_fi_i),
    .est_fi_q       (est_fi_q),
    .est_z_i        (est_z_i),
    .est_z_q        (est_z_q),
    .est_ref_m1_i   (est_ref_m1_i),
    .est_ref_m1_q   (est_ref_m1_q),
    .est_ref_0_i    (est_ref_0_i),
    .est_ref_0_q    (est_ref_0_q),
    .est_ref_p1_i   (est_ref_p1_i),
    .est_ref_p1_q   (est_ref_p1_q),
    .est_err_i      (est_err_i),
    .est_err_q      (est_err_q),
    .est_side_valid (est_side_valid),
    .flush          (flush),
    .fifo_overflow  (fifo_overflow),
    .pairing_lost   (pairing_lost)
  );

  // Taps
  logic [47:0] secant0_num_i;
  logic [47:0] secant0_num_q;
  logic [47:0] secant0_den;
  logic [15:0] secant0_terms;
  logic [47:0] secant1_num_i;
  logic [47:0] secant1_num_q;
  logic [47:0] secant1_den;
  logic [15:0] secant1_terms;
  logic [47:0] secant2_num_i;
  logic [47:0] secant2_num_q;
  logic [47:0] secant2_den;
  logic [15:0] secant2_terms;

  dpd_estimator u_estimator (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .scan_en            (scan_en),
    .est_valid          (est_valid),
    .est_fi_i           (est_fi_i),
    .est_fi_q           (est_fi_q),
    .est_z_i            (est_z_i),
    .est_z_q            (est_z_q),
    .est_ref_m1_i       (est_ref_m1_i),
    .est_ref_m1_q       (est_ref_m1_q),
    .est_ref_0_i        (est_ref_0_i),
    .est_ref_0_q        (est_ref_0_q),
    .est_ref_p1_i       (est_ref_p1_i),
    .est_ref_p1_q       (est_ref_p1_q),
    .est_err_i          (est_err_i),
    .est_err_q          (est_err_q),
    .est_side_valid     (est_side_valid),
    .flush              (flush),
    .pairing_lost       (pairing_lost),
    .block_length       (block_length),
    .align_en           (align_enable),
    .secant_en          (secant_enable),
    .auto_commit        (auto_commit),
    .delay_integer      (delay_integer),
    .delay_fraction     (delay_fraction),
    .secant0_num_i      (secant0_num_i),
    .secant0_num_q      (secant0_num_q),
    .secant0_den        (secant0_den),
    .secant0_terms      (secant0_terms),
    .secant1_num_i      (secant1_num_i),
    .secant1_num_q      (secant1_num_q),
    .secant1_den        (secant1_den),
    .secant1_terms      (secant1_terms),
    .secant2_num_i      (secant2_num_i),
    .secant2_num_q      (secant2_num_q),
    .secant2_den        (secant2_den),
    .secant2_terms      (secant2_terms),
    .secant_clear       (secant_clear),
    .block_start        (block_start),
    .block_done         (block_done),
    .secant_hold        (secant_hold),
    .commit_start       (auto_commit_start),
    .delay_load         (delay_load),
    .new_delay_integer  (new_delay_integer),
    .new_delay_fraction (new_delay_fraction),
    .gain_load          (gain_load),
    .new_gain_i         (new_gain_i),
    .new_gain_q         (new_gain_q),
    .slope_load         (slope_load),
    .new_slope_i        (new_slope_i),
    .new_slope_q        (new_slope_q),
    .error_power        (error_power),
    .block_count        (block_count)
  );

  // Partial sums run from the farthest tap towards tap 0
  logic        psum0_valid;
  logic [28:0] psum0_i;
  logic [28:0] psum0_q;
  logic [28:0] psum1_i;
  logic [28:0] psum1_q;
  logic [28:0] psum2_i;
  logic [28:0] psum2_q;

  logic [2:0]  tap_init_done;
  logic [2:0]  tap_commit_busy;
  logic [2:0]  tap_host_req;
  logic [2:0]  tap_host_ack;
  logic [31:0] tap0_host_rdata;
  logic [31:0] tap1_host_rdata;
  logic [31:0] tap2_host_rdata;
  logic [1:0]  host_tap_index;

  // Tap 3 acts as the last tap
  assign host_tap_index = host_tap[1] ? 2'(NUM_TAPS - 1) : host_tap;
  assign tap_host_req[0] = host_req && host_tap_index == 2'd0;
  assign tap_host_req[1] = host_req && host_tap_index == 2'd1;
  assign tap_host_req[2] = host_req && host_tap_index == 2'd2;

  dpd_tap #(
    .TAP (0)
  ) u_tap0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_bin      (smp_bin),
    .psum_in_i    (psum1_i),
    .psum_in_q    (psum1_q),
    .psum_valid   (psum0_valid),
    .psum_i       (psum0_i),
    .psum_q       (psum0_q),
    .upd_valid    (upd_valid),
    .upd_bin      (upd_bin0),
    .upd_err_i    (upd_err_i),
    .upd_err_q    (upd_err_q),
    .upd_ref_i    (upd_ref0_i),
    .upd_ref_q    (upd_ref0_q),
    .slope_i      (slope0_i),
    .slope_q      (slope0_q),
    .shift_base   (shift_base),
    .secant_clear (secant_clear),
    .secant_hold  (secant_hold),
    .secant_num_i (secant0_num_i),
    .secant_num_q (secant0_num_q),
    .secant_den   (secant0_den),
    .secant_terms (secant0_terms),
    .adapt_enable (adapt_enable),
    .init_done    (tap_init_done[0]),
    .commit_start (commit_start),
    .commit_busy  (tap_commit_busy[0]),
    .host_req     (tap_host_req[0]),
    .host_we      (host_we),
    .host_table   (host_table),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_ack     (tap_host_ack[0]),
    .host_rdata   (tap0_host_rdata)
  );

  // Tap 1's psum_valid is not needed, because tap 0 adds on its own
  // valid samples.
  /* verilator lint_off PINCONNECTEMPTY */
  dpd_tap #(
    .TAP (1)
  ) u_tap1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_bin      (smp_bin),
    .psum_in_i    (psum2_i),
    .psum_in_q    (psum2_q),
    .psum_valid   (),
    .psum_i       (psum1_i),
    .psum_q       (psum1_q),
    .upd_valid    (upd_valid),
    .upd_bin      (upd_bin1),
    .upd_err_i    (upd_err_i),
    .upd_err_q    (upd_err_q),
    .upd_ref_i    (upd_ref1_i),
    .upd_ref_q    (upd_ref1_q),
    .slope_i      (slope1_i),
    .slope_q      (slope1_q),
    .shift_base   (shift_base),
    .secant_clear (secant_clear),
    .secant_hold  (secant_hold),
    .secant_num_i (secant1_num_i),
    .secant_num_q (secant1_num_q),
    .secant_den   (secant1_den),
    .secant_terms (secant1_terms),
    .adapt_enable (adapt_enable),
    .init_done    (tap_init_done[1]),
    .commit_start (commit_start),
    .commit_busy  (tap_commit_busy[1]),
    .host_req     (tap_host_req[1]),
    .host_we      (host_we),
    .host_table   (host_table),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_ack     (tap_host_ack[1]),
    .host_rdata   (tap1_host_rdata)
  );

  if (NUM_TAPS == 3) begin : g_tap2
    dpd_tap #(
      .TAP (2)
    ) u_tap2 (
      .clk          (core_clk),
      .rst_n        (core_rst_n_sync),
      .scan_en      (scan_en),
      .smp_valid    (smp_valid),
      .smp_i        (smp_i),
      .smp_q        (smp_q),
      .smp_bin      (smp_bin),
      .psum_in_i    (29'd0),
      .psum_in_q    (29'd0),
      .psum_valid   (),
      .psum_i       (psum2_i),
      .psum_q       (psum2_q),
      .upd_valid    (upd_valid),
      .upd_bin      (upd_bin2),
      .upd_err_i    (upd_err_i),
      .upd_err_q    (upd_err_q),
      .upd_ref_i    (upd_ref2_i),
      .upd_ref_q    (upd_ref2_q),
      .slope_i      (slope2_i),
      .slope_q      (slope2_q),
      .shift_base   (shift_base),
      .secant_clear (secant_clear),
    .secant_hold  (secant_hold),
      .secant_num_i (secant2_num_i),
      .secant_num_q (secant2_num_q),
      .secant_den   (secant2_den),
      .secant_terms (secant2_terms),
      .adapt_enable (adapt_enable),
      .init_done    (tap_init_done[2]),
      .commit_start (commit_start),
      .commit_busy  (tap_commit_busy[2]),
      .host_req     (tap_host_req[2]),
      .host_we      (host_we),
      .host_table   (host_table),
      .host_addr    (host_addr),
      .host_wdata   (host_wdata),
      .host_ack     (tap_host_ack[2]),
      .host_rdata   (tap2_host_rdata)
    );
  end else begin : g_no_tap2
    assign psum2_i = '0;
    assign psum2_q = '0;
    assign secant2_num_i = '0;
    assign secant2_num_q = '0;
    assign secant2_den = '0;
    assign secant2_terms = '0;
    assign tap_init_done[2] = 1'b1;
    assign tap_commit_busy[2] = 1'b0;
    assign tap_host_ack[2] = 1'b0;
    assign tap2_host_rdata = '0;
  end
  /* verilator lint_on PINCONNECTEMPTY */

  assign init_done = &tap_init_done;
  assign commit_busy = |tap_commit_busy;
  assign host_ack = |tap_host_ack;

  always_comb begin
    case (host_tap_index)
      2'd0: host_rdata = tap0_host_rdata;
      2'd1: host_rdata = tap1_host_rdata;
      default: host_rdata = tap2_host_rdata;
    endcase
  end

  // Output
  dpd_output_buffer u_output (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .psum_valid   (psum0_valid),
    .psum_i       (psum0_i),
    .psum_q       (psum0_q),
    .tx_out_valid (tx_out_valid),
    .tx_out_ready (tx_out_ready),
    .tx_out_i     (tx_out_i),
    .tx_out_q     (tx_out_q),
    .pop_return   (pop_return)
  );

  // Uplink pass-through
  dpd_uplink u_uplink (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .in_valid  (ul_in_valid),
    .in_frame  (ul_in_frame),
    .in_i0     (ul_in_i0),
    .in_q0     (ul_in_q0),
    .in_i1     (ul_in_i1),
    .in_q1     (ul_in_q1),
    .out_valid (ul_out_valid),
    .out_frame (ul_out_frame),
    .out_i0    (ul_out_i0),
    .out_q0    (ul_out_q0),
    .out_i1    (ul_out_i1),
    .out_q1    (ul_out_q1)
  );

  assign scan_out = '0;

endmodule
