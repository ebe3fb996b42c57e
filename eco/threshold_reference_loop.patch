--- a/rtl/dpd_update_loop_ref.sv
+++ b/rtl/dpd_update_loop_ref.sv
@@ -11,6 +11,7 @@
   input  logic        history_clear,
   input  logic        read_valid,
   input  logic [7:0]  read_bin,
+  input  logic        read_small_error,
   input  logic [15:0] step_i,
   input  logic [15:0] step_q,
   input  logic [13:0] live_gain_i,
@@ -19,6 +20,7 @@
   input  logic [11:0] projection_q,
   input  logic [31:0] shadow_rd_data,
   input  logic [31:0] count_rd_data,
+  output logic        loop_busy,
   output logic        loop_write_enable,
   output logic [7:0]  write_bin,
   output logic [31:0] shadow_wr_data,
@@ -32,6 +34,7 @@
 
   logic               wait_valid;
   logic [7:0]         wait_bin;
+  logic               wait_small_error;
   logic [15:0]        wait_step_i;
   logic [15:0]        wait_step_q;
   logic [11:0]        wait_projection_i;
@@ -39,6 +42,7 @@
 
   logic               data_valid;
   logic [7:0]         data_bin;
+  logic               data_small_error;
   logic [15:0]        data_step_i;
   logic [15:0]        data_step_q;
   logic [13:0]        data_live_i;
@@ -81,12 +85,14 @@
   logic [13:0]        gain_next_i;
   logic [13:0]        gain_next_q;
   logic [7:0]         count_next;
+  logic               update_suppressed;
 
   // Wait for the SRAM
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       wait_valid <= 1'b0;
       wait_bin <= '0;
+      wait_small_error <= 1'b0;
       wait_step_i <= '0;
       wait_step_q <= '0;
       wait_projection_i <= '0;
@@ -94,6 +100,7 @@
     end else begin
       wait_valid <= read_valid;
       wait_bin <= read_bin;
+      wait_small_error <= read_small_error;
       wait_step_i <= step_i;
       wait_step_q <= step_q;
       wait_projection_i <= projection_i;
@@ -106,6 +113,7 @@
     if (!rst_n) begin
       data_valid <= 1'b0;
       data_bin <= '0;
+      data_small_error <= 1'b0;
       data_step_i <= '0;
       data_step_q <= '0;
       data_live_i <= '0;
@@ -120,6 +128,7 @@
     end else begin
       data_valid <= wait_valid;
       data_bin <= wait_bin;
+      data_small_error <= wait_small_error;
       data_step_i <= wait_step_i;
       data_step_q <= wait_step_q;
       data_live_i <= live_gain_i;
@@ -203,8 +212,12 @@
 
   assign count_next = (source_count == 8'd255) ? 8'd255 : source_count + 8'd1;
 
+  // A saturated bin takes no update for a small error: no write, so nothing to forward
+  assign update_suppressed = data_small_error && source_count == 8'd255;
+
   // Write
-  assign loop_write_enable = data_valid;
+  assign loop_busy = data_valid;
+  assign loop_write_enable = data_valid && !update_suppressed;
   assign write_bin = data_bin;
   assign shadow_wr_data = {{2{gain_next_q[13]}}, gain_next_q, {2{gain_next_i[13]}}, gain_next_i};
   assign count_wr_data = {data_projection_q, data_projection_i, count_next};
