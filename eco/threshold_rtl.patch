--- a/rtl/dpd_reg_file.sv
+++ b/rtl/dpd_reg_file.sv
@@ -41,6 +41,7 @@
   output logic        secant_enable,
   output logic        align_enable,
   output logic [3:0]  shift_base,
+  output logic [9:0]  update_threshold,
   output logic [15:0] block_length,
   output logic [5:0]  delay_integer,
   output logic [7:0]  delay_fraction,
@@ -213,6 +214,7 @@
       align_enable <= 1'b0;
       block_length <= 16'd4096;
       shift_base <= 4'd12;
+      update_threshold <= '0;
       table_tap <= '0;
       table_select <= '0;
       table_bin <= '0;
@@ -230,6 +232,7 @@
       end
       if (write_strobe && cmd_addr == ADDR_UPDATE_CONTROL) begin
         shift_base <= cmd_wdata[3:0];
+        update_threshold <= cmd_wdata[25:16];
       end
       if (write_strobe && cmd_addr == ADDR_TABLE_SELECT) begin
         table_tap <= cmd_wdata[1:0];
@@ -329,7 +332,7 @@
       ADDR_CONTROL: read_data = {28'd0, align_enable, secant_enable, auto_commit, adapt_enable};
       ADDR_STATUS: read_data = {block_count, 11'd0, pairing_lost_seen, block_seen, overflow_seen, commit_busy, init_done};
       ADDR_BLOCK_LENGTH: read_data = {16'd0, block_length};
-      ADDR_UPDATE_CONTROL: read_data = {28'd0, shift_base};
+      ADDR_UPDATE_CONTROL: read_data = {6'd0, update_threshold, 12'd0, shift_base};
       ADDR_DELAY: read_data = {16'd0, delay_fraction, 2'd0, delay_integer};
       ADDR_GAIN_PHASE: read_data = {gain_q, gain_i};
       ADDR_SLOPE0: read_data = {slope0_q, slope0_i};
--- a/rtl/dpd_tap.sv
+++ b/rtl/dpd_tap.sv
@@ -26,6 +26,7 @@
   input  logic [15:0] slope_i,
   input  logic [15:0] slope_q,
   input  logic [3:0]  shift_base,
+  input  logic        upd_small_error,
   input  logic        secant_clear,
   input  logic        secant_hold,
   output logic [47:0] secant_num_i,
@@ -136,6 +137,7 @@
     .slope_i        (slope_i),
     .slope_q        (slope_q),
     .shift_base     (shift_base),
+    .upd_small_error (upd_small_error),
     .shadow_rd_en   (shadow_p1_en),
     .shadow_rd_addr (shadow_p1_addr),
     .shadow_rd_data (shadow_p1_rdata),
--- a/rtl/dpd_update_engine.sv
+++ b/rtl/dpd_update_engine.sv
@@ -19,6 +19,7 @@
   input  logic [15:0] slope_i,
   input  logic [15:0] slope_q,
   input  logic [3:0]  shift_base,
+  input  logic        upd_small_error,
   output logic        shadow_rd_en,
   output logic [7:0]  shadow_rd_addr,
   input  logic [31:0] shadow_rd_data,
@@ -70,6 +71,7 @@
   logic signed [15:0] accept_slope_i;
   logic signed [15:0] accept_slope_q;
   logic [3:0]         accept_base;
+  logic               accept_small_error;
 
   logic signed [24:0] correlation_i;
   logic signed [24:0] correlation_q;
@@ -85,6 +87,7 @@
   logic signed [15:0] project_slope_i;
   logic signed [15:0] project_slope_q;
   logic [3:0]         project_base;
+  logic               project_small_error;
 
   logic signed [28:0] product_next_i;
   logic signed [28:0] product_next_q;
@@ -96,6 +99,7 @@
   logic [11:0]        read_projection_i;
   logic [11:0]        read_projection_q;
   logic [3:0]         read_base;
+  logic               read_small_error;
   logic [3:0]         round_shift;
   logic signed [29:0] rounded_i;
   logic signed [29:0] rounded_q;
@@ -105,6 +109,7 @@
   logic [15:0]        step_q;
 
   logic               read_pending;
+  logic               loop_busy;
   logic               loop_write_enable;
   logic               history_valid;
   logic               history_clear;
@@ -157,6 +162,7 @@
       accept_slope_i <= '0;
       accept_slope_q <= '0;
       accept_base <= '0;
+      accept_small_error <= 1'b0;
     end else begin
       accept_valid <= upd_valid && adapt_run;
       accept_bin <= upd_bin;
@@ -167,6 +173,7 @@
       accept_slope_i <= slope_i;
       accept_slope_q <= slope_q;
       accept_base <= shift_base;
+      accept_small_error <= upd_small_error;
     end
   end
 
@@ -205,6 +212,7 @@
       project_slope_i <= '0;
       project_slope_q <= '0;
       project_base <= '0;
+      project_small_error <= 1'b0;
     end else begin
       project_valid <= accept_valid;
       project_bin <= accept_bin;
@@ -213,6 +221,7 @@
       project_slope_i <= accept_slope_i;
       project_slope_q <= accept_slope_q;
       project_base <= accept_base;
+      project_small_error <= accept_small_error;
     end
   end
 
@@ -229,6 +238,7 @@
       read_projection_i <= '0;
       read_projection_q <= '0;
       read_base <= '0;
+      read_small_error <= 1'b0;
     end else begin
       read_valid <= project_valid;
       read_bin <= project_bin;
@@ -237,6 +247,7 @@
       read_projection_i <= project_i;
       read_projection_q <= project_q;
       read_base <= project_base;
+      read_small_error <= project_small_error;
     end
   end
 
@@ -296,6 +307,7 @@
     .history_clear     (history_clear),
     .read_valid        (read_valid),
     .read_bin          (read_bin),
+    .read_small_error  (read_small_error),
     .step_i            (step_i),
     .step_q            (step_q),
     .live_gain_i       (live_gain_i),
@@ -304,6 +316,7 @@
     .projection_q      (read_projection_q),
     .shadow_rd_data    (shadow_rd_data),
     .count_rd_data     (count_rd_data),
+    .loop_busy         (loop_busy),
     .loop_write_enable (loop_write_enable),
     .write_bin         (shadow_wr_addr),
     .shadow_wr_data    (shadow_wr_data),
@@ -328,13 +341,15 @@
     end
   end
 
-  assign adapt_idle = !(accept_valid || project_valid || read_valid || read_pending || loop_write_enable);
+  // A suppressed update keeps the loop busy for its cycle, as a written one does
+  assign adapt_idle = !(accept_valid || project_valid || read_valid || read_pending || loop_busy);
 
   // Port 0 can pass to another writer only in this state, so the loop forgets its history here.
   assign history_clear = !adapt_run && adapt_idle;
 
   // Secant differences dG = G_live - G and dq = q - prev, at the first hit after a commit
-  assign first_hit = loop_write_enable && count_wr_data[7:0] == 8'd1;
+  // No update with count' of 1 is ever suppressed, so loop_busy stands for the write enable here
+  assign first_hit = loop_busy && count_wr_data[7:0] == 8'd1;
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/dpd_update_loop.sv
+++ b/rtl/dpd_update_loop.sv
@@ -11,6 +11,7 @@
   input  logic        history_clear,
   input  logic        read_valid,
   input  logic [7:0]  read_bin,
+  input  logic        read_small_error,
   input  logic [15:0] step_i,
   input  logic [15:0] step_q,
   input  logic [13:0] live_gain_i,
@@ -22,6 +23,7 @@
   input  logic [31:0] shadow_rd_data,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [31:0] count_rd_data,
+  output logic        loop_busy,
   output logic        loop_write_enable,
   output logic [7:0]  write_bin,
   output logic [31:0] shadow_wr_data,
@@ -77,6 +79,7 @@
 
   logic               wait_valid;
   logic [7:0]         wait_bin;
+  logic               wait_small_error;
   logic [15:0]        wait_step_i;
   logic [15:0]        wait_step_q;
   logic [11:0]        wait_projection_i;
@@ -86,6 +89,7 @@
 
   logic               data_valid;
   logic [7:0]         data_bin;
+  logic               data_small_error;
   logic [16:0]        data_base_i;
   logic [16:0]        data_base_q;
   logic [11:0]        data_projection_i;
@@ -128,6 +132,8 @@
   logic [13:0]        gain_next_q;
   logic [7:0]         source_count;
   logic [7:0]         count_next;
+  logic               source_saturated;
+  logic               update_suppressed;
   logic [7:0]         next_hist2_shift;
 
   // Wait for the SRAM
@@ -135,6 +141,7 @@
     if (!rst_n) begin
       wait_valid <= 1'b0;
       wait_bin <= '0;
+      wait_small_error <= 1'b0;
       wait_step_i <= '0;
       wait_step_q <= '0;
       wait_projection_i <= '0;
@@ -142,6 +149,7 @@
     end else begin
       wait_valid <= read_valid;
       wait_bin <= read_bin;
+      wait_small_error <= read_small_error;
       wait_step_i <= step_i;
       wait_step_q <= step_q;
       wait_projection_i <= projection_i;
@@ -162,6 +170,7 @@
     if (!rst_n) begin
       data_valid <= 1'b0;
       data_bin <= '0;
+      data_small_error <= 1'b0;
       data_base_i <= '0;
       data_base_q <= '0;
       data_projection_i <= '0;
@@ -177,6 +186,7 @@
     end else begin
       data_valid <= wait_valid;
       data_bin <= wait_bin;
+      data_small_error <= wait_small_error;
       data_base_i <= base_next_i;
       data_base_q <= base_next_q;
       data_projection_i <= wait_projection_i;
@@ -229,8 +239,17 @@
 
   assign count_next = (source_count == 8'd255) ? 8'd255 : source_count + 8'd1;
 
+  // A saturated bin takes no update for a small error. Each source's saturation
+  // is decoded beside the registered forward selects, so the write enable gains
+  // a few gates and the path to din0 stays as it was.
+  assign source_saturated = forward_match_1 ? hist1_count == 8'd255
+                            : forward_match_2 ? hist2_count == 8'd255
+                            : memory_count == 8'd255;
+  assign update_suppressed = data_small_error && source_saturated;
+
   // Write
-  assign loop_write_enable = data_valid;
+  assign loop_busy = data_valid;
+  assign loop_write_enable = data_valid && !update_suppressed;
   assign write_bin = data_bin;
   assign shadow_wr_data = {{2{gain_next_q[13]}}, gain_next_q, {2{gain_next_i[13]}}, gain_next_i};
   assign count_wr_data = {data_projection_q, data_projection_i, count_next};
--- a/rtl/marshwort_dpd.sv
+++ b/rtl/marshwort_dpd.sv
@@ -144,6 +144,7 @@
   logic        secant_enable;
   logic        align_enable;
   logic [3:0]  shift_base;
+  logic [9:0]  update_threshold;
   logic [15:0] block_length;
   logic [5:0]  delay_integer;
   logic [7:0]  delay_fraction;
@@ -219,6 +220,7 @@
     .secant_enable  (secant_enable),
     .align_enable   (align_enable),
     .shift_base     (shift_base),
+    .update_threshold (update_threshold),
     .block_length   (block_length),
     .delay_integer  (delay_integer),
     .delay_fraction (delay_fraction),
@@ -258,6 +260,7 @@
   logic [7:0]  upd_bin0;
   logic [7:0]  upd_bin1;
   logic [7:0]  upd_bin2;
+  logic        upd_small_error;
   logic        est_valid;
   logic [12:0] est_fi_i;
   logic [12:0] est_fi_q;
@@ -324,6 +327,17 @@
     .pairing_lost   (pairing_lost)
   );
 
+  // A saturated bin skips errors at or below THRESHOLD, and THRESHOLD 0 turns
+  // the check off. For a negative component |x| <= T is ~x < T, so no negation
+  // is needed.
+  function automatic logic within_threshold(input logic [11:0] error, input logic [9:0] threshold);
+    within_threshold = error[11] ? (~error[10:0] < {1'b0, threshold}) : (error[10:0] <= {1'b0, threshold});
+  endfunction
+
+  assign upd_small_error = update_threshold != '0
+                           && within_threshold(upd_err_i, update_threshold)
+                           && within_threshold(upd_err_q, update_threshold);
+
   // Taps
   logic [47:0] secant0_num_i;
   logic [47:0] secant0_num_q;
@@ -442,6 +456,7 @@
     .slope_i      (slope0_i),
     .slope_q      (slope0_q),
     .shift_base   (shift_base),
+    .upd_small_error (upd_small_error),
     .secant_clear (secant_clear),
     .secant_hold  (secant_hold),
     .secant_num_i (secant0_num_i),
@@ -488,6 +503,7 @@
     .slope_i      (slope1_i),
     .slope_q      (slope1_q),
     .shift_base   (shift_base),
+    .upd_small_error (upd_small_error),
     .secant_clear (secant_clear),
     .secant_hold  (secant_hold),
     .secant_num_i (secant1_num_i),
@@ -532,6 +548,7 @@
       .slope_i      (slope2_i),
       .slope_q      (slope2_q),
       .shift_base   (shift_base),
+      .upd_small_error (upd_small_error),
       .secant_clear (secant_clear),
     .secant_hold  (secant_hold),
       .secant_num_i (secant2_num_i),
