--- a/tb/marshwort_dpd_tb.sv
+++ b/tb/marshwort_dpd_tb.sv
@@ -371,6 +371,34 @@
     end
   endtask
 
+  // Cross-check of the bench's THRESHOLD rule against the cases that the
+  // reference model writes for it
+  task automatic check_threshold_cases();
+    int mismatches = 0;
+    int drops = 0;
+    logic [31:0] gain = '0;
+    logic [31:0] count = '0;
+    $readmemh("tests/cases/threshold_rule.hex", case_words);
+    for (int index = 0; index < 400; index++) begin
+      gain = case_words[index * 9];
+      count = {24'd0, case_words[index * 9 + 4][7:0]};
+      if (threshold_drops(count[7:0], case_words[index * 9 + 5][23:0], int'(case_words[index * 9 + 6]))) begin
+        drops++;
+      end else begin
+        update_rule(gain, count, case_words[index * 9 + 1], case_words[index * 9 + 2], case_words[index * 9 + 3][23:0],
+                    int'(case_words[index * 9 + 4][11:8]));
+      end
+      if (gain !== case_words[index * 9 + 7] || count[7:0] !== case_words[index * 9 + 8][7:0]) begin
+        mismatches++;
+      end
+    end
+    check_count++;
+    if (mismatches != 0) begin
+      fail($sformatf("bench THRESHOLD rule differs from the generated threshold cases in %0d of 400 cases", mismatches));
+    end
+    $display("threshold cases from the reference model: 400 updates, %0d dropped, %0d differ", drops, mismatches);
+  endtask
+
   // Table contents as the bench knows them
 
   logic [31:0] live [3][256] = '{default: '{default: '0}};
@@ -659,6 +687,60 @@
     return fraction_step(delay, estimate_side >= 0);
   endfunction
 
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
+  // The rule alone, as the reference model states it
+  function automatic bit threshold_drops(logic [7:0] count, logic [23:0] e, int threshold);
+    int e_i = field(e, 0, 12);
+    int e_q = field(e, 12, 12);
+    int magnitude_i = (e_i < 0) ? -e_i : e_i;
+    int magnitude_q = (e_q < 0) ? -e_q : e_q;
+    int magnitude = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
+    return threshold != 0 && count == 8'd255 && magnitude <= threshold;
+  endfunction
+
+  // The rule for an update of the bench's tables, counting the cases met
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
+      return threshold_drops(count[7:0], e, threshold);
+    end
+    if (threshold == 0) begin
+      threshold_cases[THRESHOLD_OFF]++;
+      return threshold_drops(count[7:0], e, threshold);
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
+    return threshold_drops(count[7:0], e, threshold);
+  endfunction
+
   function automatic void model_pair(logic [23:0] f);
     int integer_delay = (register_model[ADDR_DELAY][5:0] > 6'd61) ? 61 : int'(register_model[ADDR_DELAY][5:0]);
     int fraction = int'(register_model[ADDR_DELAY][15:8]);
@@ -697,8 +779,10 @@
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
@@ -1086,7 +1170,7 @@
     register_model[ADDR_TABLE_SELECT] = 0;
     register_model[ADDR_TABLE_DATA] = 0;
     register_model[ADDR_ERROR_POWER] = 0;
-    register_mask = '{32'h0, 32'h0000_000F, 32'h0, 32'h0, 32'h0000_FFFF, 32'h0000_000F, 32'h0000_FF3F,
+    register_mask = '{32'h0, 32'h0000_000F, 32'h0, 32'h0, 32'h0000_FFFF, 32'h03FF_000F, 32'h0000_FF3F,
                       32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FF0F, 32'h0, 32'h0};
   endfunction
 
@@ -2631,6 +2715,467 @@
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
+    // An error whose larger component has the given magnitude, of either sign on either axis
+    static function logic [23:0] error_of_size(int magnitude);
+      int larger = chance(50) ? magnitude : -magnitude;
+      int other = random_range(-magnitude, magnitude);
+      return chance(50) ? {12'(other), 12'(larger)} : {12'(larger), 12'(other)};
+    endfunction
+
+    // A magnitude above the lower of two THRESHOLD values and at most the higher one
+    static function int size_between(int first, int second);
+      int low = (first < second) ? first : second;
+      int high = (first < second) ? second : first;
+      return random_range(low + 1, high);
+    endfunction
+
+    static function int next_threshold(int previous);
+      int value = 0;
+      do begin
+        value = random_range(40, 1000);
+      end while (value - previous < 30 && previous - value < 30);
+      return value;
+    endfunction
+
+    // THRESHOLD written four times while transmit samples and their observations run with
+    // adaptation on. The host cannot tell the core cycle at which a write lands, so the
+    // errors sent from 20 cycles before the request until 4 cycles after the acknowledge
+    // are judged alike by the old and the new value. Every other error is placed between
+    // the value in force and the one before or after it, so an error judged by the wrong
+    // value changes the words read back.
+    static task threshold_writes_in_stream();
+      logic [23:0] choices [$];
+      int values [$];
+      int pair_threshold [$];
+      int shift_base = random_range(1, 12);
+      int first_pair = pairs_modelled;
+      int next_pair = 0;
+      int samples = 0;
+      int window_pairs = 0;
+      int placed_pairs = 0;
+      int transfer_min = 1000;
+      int transfer_max = 0;
+      int earlier = 0;
+      int held = 0;
+      int coming = 0;
+      bit window = 1'b0;
+      bit writing = 1'b1;
+
+      // Two saturated bins and one close to saturation
+      for (int index = 0; index < 3; index++) begin
+        choices.push_back(random_point(1000));
+      end
+      foreach (choices[index]) begin
+        int b = bin_of(field(choices[index], 0, 12), field(choices[index], 12, 12));
+        for (int k = 0; k < 3; k++) begin
+          int count = (index < 2) ? 255 : random_range(250, 254);
+          table_write(k, TABLE_SHADOW, b, random_gain(3000, k == 0 ? 4096 : 0));
+          table_write(k, TABLE_COUNT, b, count_word(count, random_range(-2048, 2047), random_range(-2048, 2047)));
+        end
+      end
+      values.push_back(random_range(100, 900));
+      values.push_back(next_threshold(values[0]));
+      values.push_back(0);
+      values.push_back(next_threshold(0));
+      values.push_back(next_threshold(values[3]));
+      reg_write(ADDR_DELAY, 32'd0);
+      reg_write(ADDR_GAIN_PHASE, UNITY);
+      reg_write(ADDR_UPDATE_CONTROL, {6'd0, 10'(values[0]), 12'd0, 4'(shift_base)});
+      for (int k = 0; k < 3; k++) begin
+        reg_write(ADDR_SLOPE0 + 8'(k), gain_word(random_range(-20000, 20000), random_range(-20000, 20000)));
+      end
+      clear_touched();
+      set_control(ADAPT_EN);
+      first_pair = pairs_modelled;
+      next_pair = first_pair;
+      check_count++;
+      if (first_pair != departures_all.size()) begin
+        fail($sformatf("THRESHOLD writes in a stream: %0d pairs modelled against %0d departures", first_pair, departures_all.size()));
+      end
+
+      // The stream, with the model held until every pair is in
+      model_hold = 1'b1;
+      obs_from_list = 1'b1;
+      ready_stall_percent = 0;
+      tx_valid_percent = 100;
+      tx_mode = TX_DIRECTED;
+      tx_run = 1'b1;
+      earlier = values[0];
+      held = values[0];
+      coming = values[1];
+      fork
+        begin
+          for (int index = 1; index < values.size(); index++) begin
+            int start = 0;
+            wait_cycles(random_range(30, 50));
+            window = 1'b1;
+            wait_cycles(20);
+            start = core_cycle;
+            reg_write(ADDR_UPDATE_CONTROL, {6'd0, 10'(values[index]), 12'd0, 4'(shift_base)});
+            transfer_min = (core_cycle - start < transfer_min) ? core_cycle - start : transfer_min;
+            transfer_max = (core_cycle - start > transfer_max) ? core_cycle - start : transfer_max;
+            wait_cycles(4);
+            window = 1'b0;
+            earlier = held;
+            held = values[index];
+            coming = (index + 1 < values.size()) ? values[index + 1] : held;
+          end
+          wait_cycles(40);
+          writing = 1'b0;
+        end
+        begin
+          while (writing || next_pair < first_pair + samples) begin
+            @(posedge core_clk);
+            if (writing && tx_directed.size() < 2) begin
+              tx_directed.push_back(choices[random_range(0, 2)]);
+              samples++;
+            end
+            if (next_pair < first_pair + samples && departures_all.size() > next_pair && obs_list.size() < 2) begin
+              logic [23:0] r = departures_all[next_pair];
+              logic [23:0] e = '0;
+              int low = (held < coming) ? held : coming;
+              int high = (held < coming) ? coming : held;
+              if (window) begin
+                e = error_of_size((low > 0 && chance(50)) ? random_range(0, low) : random_range(high + 1, 1023));
+                window_pairs++;
+              end else if (earlier != held && (coming == held || chance(50))) begin
+                e = chance(80) ? error_of_size(size_between(earlier, held)) : error_of_size(random_range(0, 1023));
+                placed_pairs++;
+              end else begin
+                e = chance(80) ? error_of_size(size_between(held, coming)) : error_of_size(random_range(0, 1023));
+                placed_pairs++;
+              end
+              obs_list.push_back({12'(field(r, 12, 12) - field(e, 12, 12)), 12'(field(r, 0, 12) - field(e, 0, 12))});
+              pair_threshold.push_back(window ? coming : held);
+              next_pair++;
+            end
+          end
+        end
+      join
+      drain_transmit();
+      wait_obs_idle();
+
+      // Each pair judged by the value in force when it was sent
+      check_count++;
+      if (obs_model_queue.size() != pair_threshold.size()) begin
+        fail($sformatf("THRESHOLD writes in a stream: %0d observations sent, %0d planned", obs_model_queue.size(), pair_threshold.size()));
+      end
+      foreach (pair_threshold[index]) begin
+        if (obs_model_queue.size() > 0) begin
+          register_model[ADDR_UPDATE_CONTROL][25:16] = 10'(pair_threshold[index]);
+          model_pair(obs_model_queue.pop_front());
+        end
+      end
+      register_model[ADDR_UPDATE_CONTROL][25:16] = 10'(values[values.size() - 1]);
+      model_hold = 1'b0;
+      set_control(4'd0);
+      $display("THRESHOLD written as %0d, %0d, %0d and %0d after %0d in a stream of %0d updates, %0d sent around a write and %0d between two values, each write acknowledged after %0d to %0d core cycles",
+               values[1], values[2], values[3], values[4], values[0], samples, window_pairs, placed_pairs, transfer_min, transfer_max);
+      check_no_overflow("THRESHOLD writes in a stream");
+      expect_register(ADDR_UPDATE_CONTROL, register_model[ADDR_UPDATE_CONTROL], "THRESHOLD writes in a stream");
+      check_touched("THRESHOLD writes in a stream");
+    endtask
+
+    // THRESHOLD written six times under a stream whose errors all lie between the value
+    // in force and the next one, so the flag of every update accepted near a write
+    // depends on the edge at which the write lands. The bins stay below a count of 255,
+    // so no update is dropped and the words read back do not depend on that edge.
+    static task threshold_flag_edges();
+      logic [23:0] choices [$];
+      int chosen_bins [$];
+      int values [$];
+      int shift_base = random_range(1, 12);
+      int first_pair = 0;
+      int samples = 0;
+      int pairs = 0;
+      int held = 0;
+      int coming = 0;
+      bit writing = 1'b1;
+
+      // Three unsaturated bins, each of its own
+      while (choices.size() < 3) begin
+        logic [23:0] x = random_point(1000);
+        int b = bin_of(field(x, 0, 12), field(x, 12, 12));
+        if (!(b inside {chosen_bins})) begin
+          choices.push_back(x);
+          chosen_bins.push_back(b);
+        end
+      end
+      foreach (chosen_bins[index]) begin
+        for (int k = 0; k < 3; k++) begin
+          table_write(k, TABLE_SHADOW, chosen_bins[index], random_gain(3000, k == 0 ? 4096 : 0));
+          table_write(k, TABLE_COUNT, chosen_bins[index], count_word(random_range(1, 10), random_range(-2048, 2047), random_range(-2048, 2047)));
+        end
+      end
+      values.push_back(random_range(100, 900));
+      for (int index = 1; index < 7; index++) begin
+        values.push_back(index == 3 ? 0 : next_threshold(values[index - 1]));
+      end
+      reg_write(ADDR_DELAY, 32'd0);
+      reg_write(ADDR_GAIN_PHASE, UNITY);
+      reg_write(ADDR_UPDATE_CONTROL, {6'd0, 10'(values[0]), 12'd0, 4'(shift_base)});
+      clear_touched();
+      set_control(ADAPT_EN);
+      first_pair = pairs_modelled;
+      check_count++;
+      if (first_pair != departures_all.size()) begin
+        fail($sformatf("THRESHOLD flag edges: %0d pairs modelled against %0d departures", first_pair, departures_all.size()));
+      end
+
+      ready_stall_percent = 0;
+      tx_valid_percent = 100;
+      tx_mode = TX_DIRECTED;
+      tx_run = 1'b1;
+      obs_from_list = 1'b1;
+      held = values[0];
+      coming = values[1];
+      fork
+        begin
+          for (int index = 1; index < values.size(); index++) begin
+            wait_cycles(random_range(20, 30));
+            reg_write(ADDR_UPDATE_CONTROL, {6'd0, 10'(values[index]), 12'd0, 4'(shift_base)});
+            wait_cycles(30);
+            held = values[index];
+            coming = (index + 1 < values.size()) ? values[index + 1] : held;
+          end
+          wait_cycles(40);
+          writing = 1'b0;
+        end
+        begin
+          while (writing || pairs < samples) begin
+            @(posedge core_clk);
+            if (writing && tx_directed.size() < 2) begin
+              tx_directed.push_back(choices[random_range(0, 2)]);
+              samples++;
+            end
+            if (pairs < samples && departures_all.size() > first_pair + pairs && obs_list.size() < 2) begin
+              logic [23:0] r = departures_all[first_pair + pairs];
+              logic [23:0] e = (held == coming) ? error_of_size(random_range(0, 1023)) : error_of_size(size_between(held, coming));
+              obs_list.push_back({12'(field(r, 12, 12) - field(e, 12, 12)), 12'(field(r, 0, 12) - field(e, 0, 12))});
+              pairs++;
+            end
+          end
+        end
+      join
+      drain_transmit();
+      wait_obs_idle();
+      set_control(4'd0);
+      $display("THRESHOLD written six times from %0d in a stream of %0d updates at unsaturated bins", values[0], samples);
+      check_no_overflow("THRESHOLD flag edges");
+      check_touched("THRESHOLD flag edges");
+    endtask
+
+    // A saturated bin with errors near +350 and -310 at THRESHOLD 320 takes the large errors
+    // alone, so its shadow word moves above the live gain. The first two errors are small, so
+    // taps 1 and 2 see the stream's sample from their first update of the bin on.
+    static task threshold_biased_bin();
+      int x_i = random_range(800, 1000);
+      int x_q = random_range(-100, 100);
+      logic [23:0] x = {12'(x_q), 12'(x_i)};
+      int b = bin_of(x_i, x_q);
+      logic [23:0] errors [$];
+      logic [23:0] mixed [$];
+      logic [23:0] stream [$];
+      logic [31:0] start_gain [3];
+      logic [31:0] start_count [3];
+      logic [31:0] value = '0;
+      int above_rule = 0;
+      int above_model = 0;
+      int above_without = 0;
+      for (int k = 0; k < 3; k++) begin
+        start_gain[k] = live[k][b];
+        start_count[k] = count_word(255, random_range(-200, 200), random_range(-200, 200));
+        table_write(k, TABLE_SHADOW, b, start_gain[k]);
+        table_write(k, TABLE_COUNT, b, start_count[k]);
+      end
+      reg_write(ADDR_DELAY, 32'd0);
+      reg_write(ADDR_GAIN_PHASE, UNITY);
+      reg_write(ADDR_UPDATE_CONTROL, {6'd0, 10'd320, 12'd0, 4'd12});
+      for (int k = 0; k < 3; k++) begin
+        reg_write(ADDR_SLOPE0 + 8'(k), UNITY);
+      end
+
+      // 28 errors near +350 and 28 near -310 in a random order
+      for (int index = 0; index < 56; index++) begin
+        mixed.push_back((index < 28) ? {12'(random_range(-40, 40)), 12'(random_range(340, 360))}
+                                     : {12'(random_range(-40, 40)), 12'(random_range(-320, -300))});
+      end
+      mixed.shuffle();
+      repeat (2) begin
+        errors.push_back({12'(random_range(-5, 5)), 12'(random_range(-5, 5))});
+      end
+      errors = {errors, mixed};
+      clear_touched();
+      set_control(ADAPT_EN);
+      repeat (errors.size()) begin
+        stream.push_back(x);
+      end
+      send_directed(stream);
+      obs_from_list = 1'b1;
+      foreach (errors[index]) begin
+        obs_list.push_back({12'(x_q - field(errors[index], 12, 12)), 12'(x_i - field(errors[index], 0, 12))});
+      end
+      wait_obs_idle();
+      set_control(4'd0);
+      check_no_overflow("biased errors at a saturated bin");
+      check_touched("biased errors at a saturated bin");
+
+      // The words from the large errors alone, and from all errors without the rule
+      for (int k = 0; k < 3; k++) begin
+        logic [31:0] gain_rule = start_gain[k];
+        logic [31:0] count_rule = start_count[k];
+        logic [31:0] gain_without = start_gain[k];
+        logic [31:0] count_without = start_count[k];
+        logic [31:0] count_read = '0;
+        for (int index = k; index < errors.size(); index++) begin
+          logic [23:0] q = projection(errors[index], x);
+          update_rule(gain_without, count_without, live[k][b], UNITY, q, 12);
+          if (field(errors[index], 0, 12) > 320) begin
+            update_rule(gain_rule, count_rule, live[k][b], UNITY, q, 12);
+          end
+        end
+        table_read(k, TABLE_SHADOW, b, value);
+        table_read(k, TABLE_COUNT, b, count_read);
+        check_count++;
+        if (value !== gain_rule || count_read !== count_rule) begin
+          fail($sformatf("tap %0d bin %0d after biased errors: shadow %h count %h, the large errors alone give %h and %h",
+                         k, b, value, count_read, gain_rule, count_rule));
+        end
+        if (k == 0) begin
+          above_rule = field(value, 0, 14) - field(live[0][b], 0, 14);
+          above_model = field(gain_rule, 0, 14) - field(live[0][b], 0, 14);
+          above_without = field(gain_without, 0, 14) - field(live[0][b], 0, 14);
+        end
+      end
+      $display("biased errors at THRESHOLD 320: tap 0 bin %0d ends %0d above the live gain (I) after 28 errors near +350 and 28 near -310, the large errors alone give %0d, all errors without the rule %0d",
+               b, above_rule, above_model, above_without);
+      check_count++;
+      if (above_rule <= 0 || above_rule <= above_without) begin
+        fail($sformatf("tap 0 bin %0d ends %0d above the live gain, which does not follow the large errors (%0d without the rule)",
+                       b, above_rule, above_without));
+      end
+    endtask
+
+    static task run_threshold();
+      logic [31:0] value;
+      watchdog_ns = 3.0e6;
+      check_threshold_cases();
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
+      threshold_writes_in_stream();
+      threshold_flag_edges();
+      threshold_biased_bin();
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
     // Block ends that meet a host write
 
     // The last pair of a block, with a register write requested offset core_clk cycles after
@@ -3358,6 +3903,7 @@
       "adapt": bench_runs::run_adapt();
       "resets": bench_runs::run_resets();
       "uplink": bench_runs::run_uplink();
+      "threshold": bench_runs::run_threshold();
       "block_end": bench_runs::run_block_end();
       default: fail($sformatf("no run named %s", test_name));
     endcase
--- a/tb/threshold_edge_check.sv
+++ b/tb/threshold_edge_check.sv
@@ -0,0 +1,91 @@
+// THRESHOLD against the error at the update engines' accept edge
+
+module threshold_edge_check (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        upd_valid,
+  input logic [11:0] upd_err_i,
+  input logic [11:0] upd_err_q,
+  input logic [9:0]  threshold,
+  input logic        upd_small_error,
+  input logic [2:0]  adapt_run,
+  input logic [2:0]  accept_small_error
+);
+
+  // Larger component magnitude at most THRESHOLD, exact on 12 bits, and 0 turns it off
+  function automatic logic rule(logic [11:0] error_i, logic [11:0] error_q, logic [9:0] limit);
+    int magnitude_i = int'($signed(error_i));
+    int magnitude_q = int'($signed(error_q));
+    magnitude_i = magnitude_i < 0 ? -magnitude_i : magnitude_i;
+    magnitude_q = magnitude_q < 0 ? -magnitude_q : magnitude_q;
+    return limit != 0 && magnitude_i <= int'(limit) && magnitude_q <= int'(limit);
+  endfunction
+
+  int check_count = 0;
+  int threshold_count = 0;
+  int small_count = 0;
+  int mismatch_count = 0;
+
+  logic [2:0] pending = '0;
+  logic       pending_flag;
+  logic       expected;
+
+  // Both checks read the values that the edge samples. The flags accepted at
+  // the previous edge are compared first, because the engines hold them until
+  // their next accept.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pending = '0;
+    end else begin
+      for (int k = 0; k < 3; k++) begin
+        if (pending[k] && accept_small_error[k] !== pending_flag) begin
+          mismatch_count++;
+          $error("threshold edge check: tap %0d accepted flag %b at the previous edge, the rule gives %b", k, accept_small_error[k], pending_flag);
+        end
+      end
+
+      pending = upd_valid ? adapt_run : '0;
+      if (pending != '0) begin
+        expected = rule(upd_err_i, upd_err_q, threshold);
+        check_count++;
+        threshold_count += int'(threshold != 0);
+        small_count += int'(expected);
+        if (upd_small_error !== expected) begin
+          mismatch_count++;
+          $error("threshold edge check: error (%0d, %0d) at THRESHOLD %0d gives flag %b, the rule gives %b", $signed(upd_err_i), $signed(upd_err_q), threshold, upd_small_error, expected);
+        end
+        pending_flag = expected;
+      end
+    end
+  end
+
+  // Every threshold run must see the rule both ways, so a check that never fires fails
+  final begin
+    string test_name = "";
+    void'($value$plusargs("test=%s", test_name));
+    $display("threshold edge check: %0d accept edges, %0d with THRESHOLD set, %0d small errors, %0d mismatches", check_count, threshold_count, small_count, mismatch_count);
+    if (check_count == 0) begin
+      $display("threshold edge check: NO ACCEPT EDGE CHECKED");
+    end
+    if (test_name == "threshold" && (threshold_count == 0 || small_count == 0 || small_count == check_count)) begin
+      $error("threshold edge check: the threshold run did not check the rule both ways");
+    end
+  end
+
+endmodule
+
+// Bound only where the RTL's hierarchy exists. Sign-off runs this bench on
+// netlists and mutated copies too, which have no such names.
+`ifdef RTL_INTERNAL_CHECKS
+bind marshwort_dpd threshold_edge_check u_threshold_edge_check (
+  .clk                (core_clk),
+  .rst_n              (core_rst_n_sync),
+  .upd_valid          (upd_valid),
+  .upd_err_i          (upd_err_i),
+  .upd_err_q          (upd_err_q),
+  .threshold          (u_regs.update_threshold),
+  .upd_small_error    (upd_small_error),
+  .adapt_run          ({g_tap2.u_tap2.adapt_run, u_tap1.adapt_run, u_tap0.adapt_run}),
+  .accept_small_error ({g_tap2.u_tap2.u_update.accept_small_error, u_tap1.u_update.accept_small_error, u_tap0.u_update.accept_small_error})
+);
+`endif
