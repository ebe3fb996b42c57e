--- a/tb/marshwort_dpd_tb.sv
+++ b/tb/marshwort_dpd_tb.sv
@@ -546,6 +546,49 @@
   bit record_terms = 1'b0;
   longint secant_log [$];
 
+  // THRESHOLD: a bin whose count is 255 skips an error whose larger component
+  // magnitude is at most THRESHOLD, with no write at all. THRESHOLD 0 turns it off.
+  localparam int THRESHOLD_SUPPRESSED = 0;
+  localparam int THRESHOLD_AT_LIMIT = 1;
+  localparam int THRESHOLD_ABOVE_LIMIT = 2;
+  localparam int THRESHOLD_LARGE = 3;
+  localparam int THRESHOLD_OFF = 4;
+  localparam int THRESHOLD_UNSATURATED = 5;
+  int threshold_cases [6];
+
+  function automatic bit threshold_suppressed(logic [31:0] count, logic [23:0] e);
+    int threshold = int'(register_model[ADDR_UPDATE_CONTROL][25:16]);
+    int e_i = field(e, 0, 12);
+    int e_q = field(e, 12, 12);
+    int magnitude_i = (e_i < 0) ? -e_i : e_i;
+    int magnitude_q = (e_q < 0) ? -e_q : e_q;
+    int magnitude = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
+    bit saturated = count[7:0] == 8'd255;
+    if (!saturated) begin
+      if (threshold != 0 && magnitude <= threshold) begin
+        threshold_cases[THRESHOLD_UNSATURATED]++;
+      end
+      return 1'b0;
+    end
+    if (threshold == 0) begin
+      threshold_cases[THRESHOLD_OFF]++;
+      return 1'b0;
+    end
+    if (magnitude == threshold && (e_i == -threshold || e_q == -threshold)) begin
+      threshold_cases[THRESHOLD_AT_LIMIT]++;
+    end
+    if (magnitude == threshold + 1) begin
+      threshold_cases[THRESHOLD_ABOVE_LIMIT]++;
+    end
+    if (magnitude > threshold + 1) begin
+      threshold_cases[THRESHOLD_LARGE]++;
+    end
+    if (magnitude <= threshold) begin
+      threshold_cases[THRESHOLD_SUPPRESSED]++;
+    end
+    return magnitude <= threshold;
+  endfunction
+
   function automatic void model_pair(logic [23:0] f);
     int integer_delay = (register_model[ADDR_DELAY][5:0] > 6'd61) ? 61 : int'(register_model[ADDR_DELAY][5:0]);
     int fraction = int'(register_model[ADDR_DELAY][15:8]);
@@ -580,8 +623,10 @@
         secant_log.push_back(longint'(field(q, 12, 12)) - field(c, 20, 12));
       end
       update_rule(g, c, live[k][b], register_model[ADDR_SLOPE0 + k], projection(e, r_k), shift_base);
-      shadow[k][b] = g;
-      count_table[k][b] = c;
+      if (!threshold_suppressed(count_table[k][b], e)) begin
+        shadow[k][b] = g;
+        count_table[k][b] = c;
+      end
       touched[k][b] = 1'b1;
     end
   endfunction
@@ -964,7 +1009,7 @@
     register_model[ADDR_TABLE_SELECT] = 0;
     register_model[ADDR_TABLE_DATA] = 0;
     register_model[ADDR_ERROR_POWER] = 0;
-    register_mask = '{32'h0, 32'h0000_000F, 32'h0, 32'h0, 32'h0000_FFFF, 32'h0000_000F, 32'h0000_FF3F,
+    register_mask = '{32'h0, 32'h0000_000F, 32'h0, 32'h0, 32'h0000_FFFF, 32'h03FF_000F, 32'h0000_FF3F,
                       32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FF0F, 32'h0, 32'h0};
   endfunction
 
@@ -2409,6 +2454,121 @@
       end
     endtask
 
+    // Updates of bins at and near saturation, each error placed against THRESHOLD:
+    // within it, at it with a negative component, one above it, or far above it
+    static task threshold_batch(int threshold, int samples);
+      logic [23:0] choices [$];
+      logic [23:0] batch [$];
+      for (int index = 0; index < 3; index++) begin
+        choices.push_back(random_point(1000));
+      end
+      foreach (choices[index]) begin
+        int b = bin_of(field(choices[index], 0, 12), field(choices[index], 12, 12));
+        for (int k = 0; k < 3; k++) begin
+          int count = (index == 0) ? 255 : (index == 1) ? random_range(251, 254) : random_range(0, 40);
+          table_write(k, TABLE_SHADOW, b, random_gain(3000, k == 0 ? 4096 : 0));
+          table_write(k, TABLE_COUNT, b, count_word(count, random_range(-2048, 2047), random_range(-2048, 2047)));
+        end
+      end
+      reg_write(ADDR_DELAY, 32'd0);
+      reg_write(ADDR_GAIN_PHASE, UNITY);
+      reg_write(ADDR_UPDATE_CONTROL, {6'd0, 10'(threshold), 12'd0, 4'(random_range(1, 12))});
+      for (int k = 0; k < 3; k++) begin
+        reg_write(ADDR_SLOPE0 + 8'(k), gain_word(random_range(-20000, 20000), random_range(-20000, 20000)));
+      end
+      clear_touched();
+      set_control(ADAPT_EN);
+      for (int index = 0; index < samples; index++) begin
+        batch.push_back(chance(50) ? choices[0] : choices[random_range(1, 2)]);
+      end
+      send_directed(batch);
+      obs_from_list = 1'b1;
+      foreach (batch[index]) begin
+        int limit = (threshold == 0) ? random_range(0, 1023) : threshold;
+        int e_i = random_range(-limit, limit);
+        int e_q = random_range(-limit, limit);
+        case (random_range(0, 4))
+          0: e_i = -limit;
+          1: e_q = chance(50) ? limit + 1 : -limit - 1;
+          2: e_i = chance(50) ? random_range(limit + 1, 1024) : -random_range(limit + 1, 1024);
+          default: ;
+        endcase
+        obs_list.push_back({12'(field(batch[index], 12, 12) - e_q), 12'(field(batch[index], 0, 12) - e_i)});
+      end
+      wait_obs_idle();
+      set_control(4'd0);
+      $display("threshold batch of %0d updates with UPDATE_CONTROL %h", samples, register_model[ADDR_UPDATE_CONTROL]);
+      check_no_overflow("threshold batch");
+      check_touched("threshold batch");
+    endtask
+
+    static task run_threshold();
+      logic [31:0] value;
+      watchdog_ns = 3.0e6;
+      boot();
+      reg_write(ADDR_BLOCK_LENGTH, 64);
+      write_random_tables(0, 63, 1'b1);
+      warm_up();
+      threshold_batch(0, 40);
+      threshold_batch(1, 40);
+      threshold_batch(1023, 40);
+      for (int round = 0; round < 5; round++) begin
+        threshold_batch(random_range(2, 1022), random_range(30, 45));
+      end
+
+      // A saturated bin that sees only small errors keeps both words
+      begin
+        logic [23:0] x = random_point(1000);
+        logic [23:0] stream [$];
+        int b = bin_of(field(x, 0, 12), field(x, 12, 12));
+        int threshold = random_range(64, 1023);
+        logic [31:0] gains [3];
+        logic [31:0] counts [3];
+        for (int k = 0; k < 3; k++) begin
+          gains[k] = random_gain(3000, 0);
+          counts[k] = count_word(255, random_range(-2048, 2047), random_range(-2048, 2047));
+          table_write(k, TABLE_SHADOW, b, gains[k]);
+          table_write(k, TABLE_COUNT, b, counts[k]);
+        end
+        reg_write(ADDR_UPDATE_CONTROL, {6'd0, 10'(threshold), 12'd0, 4'd4});
+        set_control(ADAPT_EN);
+        repeat (30) begin
+          stream.push_back(x);
+        end
+        send_directed(stream);
+        obs_from_list = 1'b1;
+        repeat (30) begin
+          obs_list.push_back({12'(field(x, 12, 12) - random_range(-threshold, threshold)),
+                              12'(field(x, 0, 12) - random_range(-threshold, threshold))});
+        end
+        wait_obs_idle();
+        set_control(4'd0);
+        check_no_overflow("saturated bin with small errors");
+        for (int k = 0; k < 3; k++) begin
+          table_read(k, TABLE_SHADOW, b, value);
+          check_count++;
+          if (value !== gains[k]) begin
+            fail($sformatf("tap %0d bin %0d at count 255 moved from %h to %h on errors within THRESHOLD %0d", k, b, gains[k], value, threshold));
+          end
+          table_read(k, TABLE_COUNT, b, value);
+          check_count++;
+          if (value !== counts[k]) begin
+            fail($sformatf("tap %0d count word of bin %0d at count 255 changed from %h to %h", k, b, counts[k], value));
+          end
+        end
+      end
+
+      $display("threshold cases: %0d suppressed, %0d at the limit with a negative component, %0d one above, %0d far above, %0d with THRESHOLD 0, %0d unsaturated",
+               threshold_cases[THRESHOLD_SUPPRESSED], threshold_cases[THRESHOLD_AT_LIMIT], threshold_cases[THRESHOLD_ABOVE_LIMIT],
+               threshold_cases[THRESHOLD_LARGE], threshold_cases[THRESHOLD_OFF], threshold_cases[THRESHOLD_UNSATURATED]);
+      foreach (threshold_cases[index]) begin
+        check_count++;
+        if (threshold_cases[index] == 0) begin
+          fail($sformatf("threshold case %0d never occurred", index));
+        end
+      end
+    endtask
+
     static task run_uplink();
       watchdog_ns = 1.0e6;
       boot();
@@ -2731,6 +2891,7 @@
       "adapt": bench_runs::run_adapt();
       "resets": bench_runs::run_resets();
       "uplink": bench_runs::run_uplink();
+      "threshold": bench_runs::run_threshold();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     if (max_latency > 0) begin
