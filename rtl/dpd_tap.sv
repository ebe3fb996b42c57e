// One memory tap: tap engine, update engine, port-0 owner and three tables

module dpd_tap #(
  parameter int TAP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [7:0]  smp_bin,
  input  logic [28:0] psum_in_i,
  input  logic [28:0] psum_in_q,
  output logic        psum_valid,
  output logic [28:0] psum_i,
  output logic [28:0] psum_q,

  input  logic        upd_valid,
  input  logic [7:0]  upd_bin,
  input  logic [11:0] upd_err_i,
  input  logic [11:0] upd_err_q,
  input  logic [11:0] upd_ref_i,
  input  logic [11:0] upd_ref_q,
  input  logic [15:0] slope_i,
  input  logic [15:0] slope_q,
  input  logic [3:0]  shift_base,
  input  logic        secant_clear,
  input  logic        secant_hold,
  output logic [47:0] secant_num_i,
  output logic [47:0] secant_num_q,
  output logic [47:0] secant_den,
  output logic [15:0] secant_terms,

  input  logic        adapt_enable,
  output logic        init_done,
  input  logic        commit_start,
  output logic        commit_busy,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [1:0]  host_table,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata
);

  logic        adapt_run;
  logic        adapt_idle;

  // Live table
  logic        live_p0_en;
  logic        live_p0_we;
  logic [7:0]  live_p0_addr;
  logic [31:0] live_p0_rdata;
  logic        live_p1_en;
  logic [7:0]  live_p1_addr;
  logic [31:0] live_p1_rdata;
  logic        live_wr_en;

  // Shadow and count tables
  logic        shadow_p0_en;
  logic        shadow_p0_we;
  logic [7:0]  shadow_p0_addr;
  logic [31:0] shadow_p0_wdata;
  logic [31:0] shadow_p0_rdata;
  logic        shadow_p1_en;
  logic [7:0]  shadow_p1_addr;
  logic [31:0] shadow_p1_rdata;
  logic        count_p0_en;
  logic        count_p0_we;
  logic [7:0]  count_p0_addr;
  logic [31:0] count_p0_wdata;
  logic [31:0] count_p0_rdata;
  logic        count_p1_en;
  logic [7:0]  count_p1_addr;
  logic [31:0] count_p1_rdata;

  // Update engine side of port 0
  logic        update_live_en;
  logic [7:0]  update_live_addr;
  logic        update_shadow_en;
  logic [7:0]  update_shadow_addr;
  logic [31:0] update_shadow_wdata;
  logic        update_count_en;
  logic [7:0]  update_count_addr;
  logic [31:0] update_count_wdata;

  // Port owner side of port 0
  logic        port_live_en;
  logic        port_live_we;
  logic [7:0]  port_live_addr;
  logic [31:0] port_live_wdata;
  logic        port_shadow_en;
  logic        port_shadow_we;
  logic [7:0]  port_shadow_addr;
  logic [31:0] port_shadow_wdata;
  logic        port_count_en;
  logic        port_count_we;
  logic [7:0]  port_count_addr;
  logic [31:0] port_count_wdata;

  dpd_tap_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_bin      (smp_bin),
    .live_rd_en   (live_p1_en),
    .live_rd_addr (live_p1_addr),
    .live_rd_data (live_p1_rdata),
    .live_wr_en   (live_wr_en),
    .live_wr_addr (live_p0_addr),
    .live_wr_data (port_live_wdata),
    .psum_in_i    (psum_in_i),
    .psum_in_q    (psum_in_q),
    .psum_valid   (psum_valid),
    .psum_i       (psum_i),
    .psum_q       (psum_q)
  );

  dpd_update_engine u_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .adapt_run      (adapt_run),
    .adapt_idle     (adapt_idle),
    .upd_valid      (upd_valid),
    .upd_bin        (upd_bin),
    .upd_err_i      (upd_err_i),
    .upd_err_q      (upd_err_q),
    .upd_ref_i      (upd_ref_i),
    .upd_ref_q      (upd_ref_q),
    .slope_i        (slope_i),
    .slope_q        (slope_q),
    .shift_base     (shift_base),
    .shadow_rd_en   (shadow_p1_en),
    .shadow_rd_addr (shadow_p1_addr),
    .shadow_rd_data (shadow_p1_rdata),
    .count_rd_en    (count_p1_en),
    .count_rd_addr  (count_p1_addr),
    .count_rd_data  (count_p1_rdata),
    .live_rd_en     (update_live_en),
    .live_rd_addr   (update_live_addr),
    .live_rd_data   (live_p0_rdata),
    .shadow_wr_en   (update_shadow_en),
    .shadow_wr_addr (update_shadow_addr),
    .shadow_wr_data (update_shadow_wdata),
    .count_wr_en    (update_count_en),
    .count_wr_addr  (update_count_addr),
    .count_wr_data  (update_count_wdata),
    .secant_clear   (secant_clear),
    .secant_hold    (secant_hold),
    .secant_num_i   (secant_num_i),
    .secant_num_q   (secant_num_q),
    .secant_den     (secant_den),
    .secant_terms   (secant_terms)
  );

  dpd_tap_port #(
    .TAP (TAP)
  ) u_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .init_done    (init_done),
    .commit_start (commit_start),
    .commit_busy  (commit_busy),
    .host_req     (host_req),
    .host_we      (host_we),
    .host_table   (host_table),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_ack     (host_ack),
    .host_rdata   (host_rdata),
    .adapt_enable (adapt_enable),
    .adapt_run    (adapt_run),
    .adapt_idle   (adapt_idle),
    .live_en      (port_live_en),
    .live_we      (port_live_we),
    .live_addr    (port_live_addr),
    .live_wdata   (port_live_wdata),
    .live_rdata   (live_p0_rdata),
    .shadow_en    (port_shadow_en),
    .shadow_we    (port_shadow_we),
    .shadow_addr  (port_shadow_addr),
    .shadow_wdata (port_shadow_wdata),
    .shadow_rdata (shadow_p0_rdata),
    .count_en     (port_count_en),
    .count_we     (port_count_we),
    .count_addr   (port_count_addr),
    .count_wdata  (port_count_wdata),
    .count_rdata  (count_p0_rdata)
  );

  // Port 0 select. The two owners never enable a table in the same cycle,
  // because the port owner waits for adapt_idle with adapt_run low, so its
  // enable alone picks the owner. The update engine only reads live port 0
  // and only writes shadow and count port 0.
  assign live_p0_en = port_live_en || update_live_en;
  assign live_p0_we = port_live_en && port_live_we;
  assign live_p0_addr = port_live_en ? port_live_addr : update_live_addr;
  assign live_wr_en = live_p0_we;

  assign shadow_p0_en = port_shadow_en || update_shadow_en;
  assign shadow_p0_we = port_shadow_en ? port_shadow_we : 1'b1;
  assign shadow_p0_addr = port_shadow_en ? port_shadow_addr : update_shadow_addr;
  assign shadow_p0_wdata = port_shadow_en ? port_shadow_wdata : update_shadow_wdata;

  assign count_p0_en = port_count_en || update_count_en;
  assign count_p0_we = port_count_en ? port_count_we : 1'b1;
  assign count_p0_addr = port_count_en ? port_count_addr : update_count_addr;
  assign count_p0_wdata = port_count_en ? port_count_wdata : update_count_wdata;

  // Tables
  dpd_sram_256x32 u_live (
    .clk      (clk),
    .p0_en    (live_p0_en),
    .p0_we    (live_p0_we),
    .p0_addr  (live_p0_addr),
    .p0_wdata (port_live_wdata),
    .p0_rdata (live_p0_rdata),
    .p1_en    (live_p1_en),
    .p1_addr  (live_p1_addr),
    .p1_rdata (live_p1_rdata)
  );

  dpd_sram_256x32 u_shadow (
    .clk      (clk),
    .p0_en    (shadow_p0_en),
    .p0_we    (shadow_p0_we),
    .p0_addr  (shadow_p0_addr),
    .p0_wdata (shadow_p0_wdata),
    .p0_rdata (shadow_p0_rdata),
    .p1_en    (shadow_p1_en),
    .p1_addr  (shadow_p1_addr),
    .p1_rdata (shadow_p1_rdata)
  );

  dpd_sram_256x32 u_count (
    .clk      (clk),
    .p0_en    (count_p0_en),
    .p0_we    (count_p0_we),
    .p0_addr  (count_p0_addr),
    .p0_wdata (count_p0_wdata),
    .p0_rdata (count_p0_rdata),
    .p1_en    (count_p1_en),
    .p1_addr  (count_p1_addr),
    .p1_rdata (count_p1_rdata)
  );

endmodule
