// One memory tap: live-table gain read, complex multiply and partial-sum add.
// Every tap multiplies the current sample by its own table's gain, and the
// partial sums pass from tap 2 to tap 0 (transposed form), so the sum register
// of each tap is the sample delay. The sum registers load only on valid
// samples, which keeps the taps counting samples rather than cycles.

module dpd_tap_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [7:0]  smp_bin,
  output logic        live_rd_en,
  output logic [7:0]  live_rd_addr,
  // Bits 15:14 and 31:30 only repeat the gains' sign bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] live_rd_data,
  input  logic        live_wr_en,
  input  logic [7:0]  live_wr_addr,
  input  logic [31:0] live_wr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [28:0] psum_in_i,
  input  logic [28:0] psum_in_q,
  output logic        psum_valid,
  output logic [28:0] psum_i,
  output logic [28:0] psum_q
);

  logic               read_valid;
  logic               gain_valid;
  logic               product_valid;
  logic               bypass_hit;
  logic [13:0]        bypass_i;
  logic [13:0]        bypass_q;
  logic signed [11:0] read_x_i;
  logic signed [11:0] read_x_q;
  logic signed [11:0] gain_x_i;
  logic signed [11:0] gain_x_q;
  logic signed [13:0] gain_i;
  logic signed [13:0] gain_q;
  logic signed [25:0] product_ii;
  logic signed [25:0] product_qq;
  logic signed [25:0] product_iq;
  logic signed [25:0] product_qi;
  logic [28:0]        term_ii;
  logic [28:0]        term_qq;
  logic [28:0]        term_iq;
  logic [28:0]        term_qi;

  // Live table read, captured by the macro at E2
  assign live_rd_en = smp_valid;
  assign live_rd_addr = smp_bin;

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      gain_valid <= 1'b0;
      product_valid <= 1'b0;
      psum_valid <= 1'b0;
    end else begin
      read_valid <= smp_valid;
      gain_valid <= read_valid;
      product_valid <= gain_valid;
      psum_valid <= product_valid;
    end
  end

  // E2 sample and write bypass
  // A port-0 write to the read address at the capture edge leaves the read
  // data undefined, so the write data is kept and used in its place.
  always_ff @(posedge clk) begin
    read_x_i <= smp_i;
    read_x_q <= smp_q;
    bypass_hit <= smp_valid & live_wr_en & (live_wr_addr == smp_bin);
    bypass_i <= live_wr_data[13:0];
    bypass_q <= live_wr_data[29:16];
  end

  // E3 gain register
  always_ff @(posedge clk) begin
    gain_x_i <= read_x_i;
    gain_x_q <= read_x_q;
    gain_i <= bypass_hit ? bypass_i : live_rd_data[13:0];
    gain_q <= bypass_hit ? bypass_q : live_rd_data[29:16];
  end

  // E4 products
  always_ff @(posedge clk) begin
    product_ii <= gain_x_i * gain_i;
    product_qq <= gain_x_q * gain_q;
    product_iq <= gain_x_i * gain_q;
    product_qi <= gain_x_q * gain_i;
  end

  // E5 partial sum
  assign term_ii = {{3{product_ii[25]}}, product_ii};
  assign term_qq = {{3{product_qq[25]}}, product_qq};
  assign term_iq = {{3{product_iq[25]}}, product_iq};
  assign term_qi = {{3{product_qi[25]}}, product_qi};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_i <= 29'd0;
      psum_q <= 29'd0;
    end else if (product_valid) begin
      psum_i <= psum_in_i + term_ii - term_qq;
      psum_q <= psum_in_q + term_iq + term_qi;
    end
  end

endmodule
