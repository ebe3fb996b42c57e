// Unit testbench of dpd_update_engine against a model of the update rule

`timescale 1ns / 1ps

module update_engine_tb;

  localparam int CYCLES = 40000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        adapt_run = 1'b0;
  logic        adapt_idle;
  logic        upd_valid = 1'b0;
  logic [7:0]  upd_bin = '0;
  logic [11:0] upd_err_i = '0;
  logic [11:0] upd_err_q = '0;
  logic [11:0] upd_ref_i = '0;
  logic [11:0] upd_ref_q = '0;
  logic [15:0] slope_i = '0;
  logic [15:0] slope_q = '0;
  logic [3:0]  shift_base = '0;
  logic        secant_clear = 1'b0;
  logic [47:0] secant_num_i;
  logic [47:0] secant_num_q;
  logic [47:0] secant_den;
  logic [15:0] secant_terms;

  logic        shadow_rd_en;
  logic [7:0]  shadow_rd_addr;
  logic [31:0] shadow_rd_data;
  logic        count_rd_en;
  logic [7:0]  count_rd_addr;
  logic [31:0] count_rd_data;
  logic        live_rd_en;
  logic [7:0]  live_rd_addr;
  logic [31:0] live_rd_data;
  logic        shadow_wr_en;
  logic [7:0]  shadow_wr_addr;
  logic [31:0] shadow_wr_data;
  logic        count_wr_en;
  logic [7:0]  count_wr_addr;
  logic [31:0] count_wr_data;

  // Port 0 of every table, shared with a host writer as in the tap
  logic        engine_owns;
  logic        host_en = 1'b0;
  logic [1:0]  host_table = '0;
  logic [7:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        live_p0_en;
  logic        live_p0_we;
  logic [7:0]  live_p0_addr;
  logic        shadow_p0_en;
  logic [7:0]  shadow_p0_addr;
  logic [31:0] shadow_p0_wdata;
  logic        count_p0_en;
  logic [7:0]  count_p0_addr;
  logic [31:0] count_p0_wdata;
  logic [31:0] shadow_p0_rdata;
  logic [31:0] count_p0_rdata;

  always #5 clk = !clk;

  dpd_update_engine dut (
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
    .shadow_rd_en   (shadow_rd_en),
    .shadow_rd_addr (shadow_rd_addr),
    .shadow_rd_data (shadow_rd_data),
    .count_rd_en    (count_rd_en),
    .count_rd_addr  (count_rd_addr),
    .count_rd_data  (count_rd_data),
    .live_rd_en     (live_rd_en),
    .live_rd_addr   (live_rd_addr),
    .live_rd_data   (live_rd_data),
    .shadow_wr_en   (shadow_wr_en),
    .shadow_wr_addr (shadow_wr_addr),
    .shadow_wr_data (shadow_wr_data),
    .count_wr_en    (count_wr_en),
    .count_wr_addr  (count_wr_addr),
    .count_wr_data  (count_wr_data),
    .secant_clear   (secant_clear),
    .secant_num_i   (secant_num_i),
    .secant_num_q   (secant_num_q),
    .secant_den     (secant_den),
    .secant_terms   (secant_terms)
  );

  assign engine_owns = !adapt_idle || adapt_run;
  assign live_p0_en = engine_owns ? live_rd_en : host_en && host_table == 2'd0;
  assign live_p0_we = !engine_owns;
  assign live_p0_addr = engine_owns ? live_rd_addr : host_addr;
  assign shadow_p0_en = engine_owns ? shadow_wr_en : host_en && host_table == 2'd1;
  assign shadow_p0_addr = engine_owns ? shadow_wr_addr : host_addr;
  assign shadow_p0_wdata = engine_owns ? shadow_wr_data : host_wdata;
  assign count_p0_en = engine_owns ? count_wr_en : host_en && host_table == 2'd2;
  assign count_p0_addr = engine_owns ? count_wr_addr : host_addr;
  assign count_p0_wdata = engine_owns ? count_wr_data : host_wdata;

  dpd_sram_256x32 u_live (
    .clk      (clk),
    .p0_en    (live_p0_en),
    .p0_we    (live_p0_we),
    .p0_addr  (live_p0_addr),
    .p0_wdata (host_wdata),
    .p0_rdata (live_rd_data),
    .p1_en    (1'b0),
    .p1_addr  (8'd0),
    .p1_rdata ()
  );

  dpd_sram_256x32 u_shadow (
    .clk      (clk),
    .p0_en    (shadow_p0_en),
    .p0_we    (1'b1),
    .p0_addr  (shadow_p0_addr),
    .p0_wdata (shadow_p0_wdata),
    .p0_rdata (shadow_p0_rdata),
    .p1_en    (shadow_rd_en),
    .p1_addr  (shadow_rd_addr),
    .p1_rdata (shadow_rd_data)
  );

  dpd_sram_256x32 u_count (
    .clk      (clk),
    .p0_en    (count_p0_en),
    .p0_we    (1'b1),
    .p0_addr  (count_p0_addr),
    .p0_wdata (count_p0_wdata),
    .p0_rdata (count_p0_rdata),
    .p1_en    (count_rd_en),
    .p1_addr  (count_rd_addr),
    .p1_rdata (count_rd_data)
  );

  // Model state
  logic [31:0] model_live [256];
  logic [31:0] model_shadow [256];
  logic [31:0] model_count [256];
  logic [7:0]  expect_bin [$];
  logic [31:0] expect_shadow [$];
  logic [31:0] expect_count [$];
  longint      expect_num_i [$];
  longint      expect_num_q [$];
  longint      expect_den [$];
  logic        expect_term [$];
  longint      model_num_i;
  longint      model_num_q;
  longint      model_den;
  int          model_terms;
  logic        land_valid [2];
  longint      land_num_i [2];
  longint      land_num_q [2];
  longint      land_den [2];
  int          last_accept [256];
  int          cycle = 0;
  int          errors = 0;
  int          updates = 0;
  int          distance_1 = 0;
  int          distance_2 = 0;
  int          saturated = 0;
  int          host_writes = 0;
  int          host_then_update = 0;
  int          clears = 0;
  int          terms = 0;
  int          zero_steps = 0;
  int          gated_cycles = 0;
  logic [7:0]  last_host_bin = '0;
  logic        host_pending = 1'b0;

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint field(logic [31:0] word, int low, int bits);
    longint      value;
    logic [31:0] shifted;
    logic [31:0] mask;
    logic [31:0] bits_kept;
    shifted = word >> low;
    mask = (32'd1 << bits) - 32'd1;
    bits_kept = shifted & mask;
    value = longint'(bits_kept);
    if (value >= (longint'(1) <<< (bits - 1))) begin
      value = value - (longint'(1) <<< bits);
    end
    return value;
  endfunction

  function automatic logic [31:0] gain_word(longint gain_i, longint gain_q);
    logic [15:0] word_i;
    logic [15:0] word_q;
    word_i = 16'(gain_i);
    word_q = 16'(gain_q);
    return {word_q, word_i};
  endfunction

  // One update of the model, in acceptance order
  task automatic model_update();
    longint error_i;
    longint error_q;
    longint ref_i;
    longint ref_q;
    longint proj_i;
    longint proj_q;
    longint slope_re;
    longint slope_im;
    longint product_i;
    longint product_q;
    longint gain_i;
    longint gain_q;
    longint live_i;
    longint live_q;
    longint prev_i;
    longint prev_q;
    longint next_i;
    longint next_q;
    longint delta_gain_i;
    longint delta_gain_q;
    longint delta_proj_i;
    longint delta_proj_q;
    longint step_t_i;
    longint step_t_q;
    longint rounding;
    int     count;
    int     msb;
    int     base;
    error_i = field({20'd0, upd_err_i}, 0, 12);
    error_q = field({20'd0, upd_err_q}, 0, 12);
    ref_i = field({20'd0, upd_ref_i}, 0, 12);
    ref_q = field({20'd0, upd_ref_q}, 0, 12);
    slope_re = field({16'd0, slope_i}, 0, 16);
    slope_im = field({16'd0, slope_q}, 0, 16);
    proj_i = saturate((error_i * ref_i + error_q * ref_q) >>> 11, 12);
    proj_q = saturate((error_q * ref_i - error_i * ref_q) >>> 11, 12);
    product_i = slope_re * proj_i - slope_im * proj_q;
    product_q = slope_re * proj_q + slope_im * proj_i;
    gain_i = field(model_shadow[upd_bin], 0, 14);
    gain_q = field(model_shadow[upd_bin], 16, 14);
    live_i = field(model_live[upd_bin], 0, 14);
    live_q = field(model_live[upd_bin], 16, 14);
    count = int'(model_count[upd_bin][7:0]);
    prev_i = field(model_count[upd_bin], 8, 12);
    prev_q = field(model_count[upd_bin], 20, 12);
    msb = 0;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      if (count[bit_index]) begin
        msb = bit_index;
      end
    end
    base = (shift_base == 4'd0) ? 1 : int'(shift_base);
    step_t_i = saturate((product_i + (longint'(1) <<< (base - 1))) >>> base, 16);
    step_t_q = saturate((product_q + (longint'(1) <<< (base - 1))) >>> base, 16);
    rounding = (msb == 0) ? 0 : longint'(1) <<< (msb - 1);
    next_i = saturate(gain_i + ((live_i + step_t_i - gain_i + rounding) >>> msb), 14);
    next_q = saturate(gain_q + ((live_q + step_t_q - gain_q + rounding) >>> msb), 14);
    if (next_i == 8191 || next_i == -8192 || next_q == 8191 || next_q == -8192) begin
      saturated++;
    end
    model_shadow[upd_bin] = gain_word(next_i, next_q);
    model_count[upd_bin] = {12'(proj_q), 12'(proj_i), (count == 255) ? 8'd255 : 8'(count + 1)};
    delta_gain_i = live_i - gain_i;
    delta_gain_q = live_q - gain_q;
    delta_proj_i = proj_i - prev_i;
    delta_proj_q = proj_q - prev_q;
    expect_bin.push_back(upd_bin);
    expect_shadow.push_back(model_shadow[upd_bin]);
    expect_count.push_back(model_count[upd_bin]);
    expect_num_i.push_back(delta_gain_i * delta_proj_i + delta_gain_q * delta_proj_q);
    expect_num_q.push_back(delta_gain_q * delta_proj_i - delta_gain_i * delta_proj_q);
    expect_den.push_back(delta_proj_i * delta_proj_i + delta_proj_q * delta_proj_q);
    expect_term.push_back(count == 0 && (delta_gain_i != 0 || delta_gain_q != 0));
    if (count == 0 && delta_gain_i == 0 && delta_gain_q == 0) begin
      zero_steps++;
    end
    if (cycle - last_accept[upd_bin] == 1) begin
      distance_1++;
    end
    if (cycle - last_accept[upd_bin] == 2) begin
      distance_2++;
    end
    if (host_pending && upd_bin == last_host_bin) begin
      host_then_update++;
    end
    host_pending = 1'b0;
    last_accept[upd_bin] = cycle;
    updates++;
  endtask

  // Checks at every edge, before the registers move
  always @(posedge clk) begin
    if (rst_n) begin
      if (shadow_wr_en !== count_wr_en || (shadow_wr_en && shadow_wr_addr !== count_wr_addr)) begin
        $error("shadow and count writes differ at cycle %0d", cycle);
        errors++;
      end

      // Secant terms reach the sums two edges after their write
      if (secant_clear) begin
        model_num_i = land_valid[1] ? land_num_i[1] : 0;
        model_num_q = land_valid[1] ? land_num_q[1] : 0;
        model_den = land_valid[1] ? land_den[1] : 0;
        model_terms = land_valid[1] ? 1 : 0;
        clears++;
      end else if (land_valid[1]) begin
        model_num_i = saturate(model_num_i + land_num_i[1], 48);
        model_num_q = saturate(model_num_q + land_num_q[1], 48);
        model_den = saturate(model_den + land_den[1], 48);
        model_terms = (model_terms == 65535) ? model_terms : model_terms + 1;
      end
      if (land_valid[1]) begin
        terms++;
      end

      land_valid[1] = land_valid[0];
      land_num_i[1] = land_num_i[0];
      land_num_q[1] = land_num_q[0];
      land_den[1] = land_den[0];
      land_valid[0] = 1'b0;

      if (shadow_wr_en) begin
        if (expect_bin.size() == 0) begin
          $error("unexpected write to bin %0d at cycle %0d", shadow_wr_addr, cycle);
          errors++;
        end else begin
          if (shadow_wr_addr !== expect_bin[0] || shadow_wr_data !== expect_shadow[0] || count_wr_data !== expect_count[0]) begin
            $error("cycle %0d: write bin %0d shadow %h count %h, expected bin %0d shadow %h count %h",
                   cycle, shadow_wr_addr, shadow_wr_data, count_wr_data, expect_bin[0], expect_shadow[0], expect_count[0]);
            errors++;
          end
          land_valid[0] = expect_term.pop_front();
          land_num_i[0] = expect_num_i.pop_front();
          land_num_q[0] = expect_num_q.pop_front();
          land_den[0] = expect_den.pop_front();
          void'(expect_bin.pop_front());
          void'(expect_shadow.pop_front());
          void'(expect_count.pop_front());
        end
      end

      if (host_en) begin
        case (host_table)
          2'd0: model_live[host_addr] = host_wdata;
          2'd1: model_shadow[host_addr] = host_wdata;
          default: model_count[host_addr] = host_wdata;
        endcase
        host_writes++;
      end

      if (upd_valid && adapt_run) begin
        model_update();
      end

      if (!dut.clock_enable) begin
        gated_cycles++;
      end
    end
    cycle++;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (secant_num_i !== 48'(model_num_i) || secant_num_q !== 48'(model_num_q) || secant_den !== 48'(model_den)
          || secant_terms !== 16'(model_terms)) begin
        $error("cycle %0d: secant sums %h %h %h %0d, expected %h %h %h %0d", cycle,
               secant_num_i, secant_num_q, secant_den, secant_terms,
               48'(model_num_i), 48'(model_num_q), 48'(model_den), model_terms);
        errors++;
      end
    end
  end

  function automatic logic [7:0] pick_bin();
    int choice;
    choice = $urandom_range(99);
    if (choice < 55) begin
      return 8'd42;
    end
    if (choice < 75) begin
      return 8'd43;
    end
    if (choice < 85) begin
      return 8'd7;
    end
    return 8'($urandom_range(255));
  endfunction

  task automatic drive_update();
    upd_valid = $urandom_range(99) < 85;
    upd_bin = pick_bin();
    upd_err_i = 12'($urandom);
    upd_err_q = 12'($urandom);
    upd_ref_i = 12'($urandom);
    upd_ref_q = 12'($urandom);
    if ($urandom_range(99) < 90) begin
      shift_base = 4'($urandom_range(15, 9));
    end else begin
      shift_base = 4'($urandom_range(8));
    end
    if ($urandom_range(99) < 3) begin
      slope_i = 16'($urandom);
      slope_q = 16'($urandom);
    end
  endtask

  function automatic logic [31:0] random_gain();
    return gain_word(longint'($urandom_range(16383)) - 8192, longint'($urandom_range(16383)) - 8192);
  endfunction

  task automatic host_write(logic [1:0] table_index, logic [7:0] bin, logic [31:0] word);
    host_en = 1'b1;
    host_table = table_index;
    host_addr = bin;
    host_wdata = word;
    @(negedge clk);
    host_en = 1'b0;
  endtask

  // Pause: wait for the hand-over, write some words of the tables, and resume with the written bin
  task automatic pause();
    logic [7:0]  bin;
    logic [31:0] live_word;
    adapt_run = 1'b0;
    upd_valid = $urandom_range(1) == 1;
    while (!adapt_idle) begin
      @(negedge clk);
      upd_valid = $urandom_range(1) == 1;
    end
    upd_valid = 1'b0;
    repeat ($urandom_range(3)) @(negedge clk);
    bin = $urandom_range(99) < 70 ? 8'd42 : pick_bin();
    case ($urandom_range(2))
      0: begin
        // As a commit does: swap live and shadow, clear the count and keep prev
        live_word = model_live[bin];
        host_write(2'd0, bin, model_shadow[bin]);
        host_write(2'd1, bin, live_word);
        host_write(2'd2, bin, {model_count[bin][31:8], 8'd0});
      end
      1: begin
        // Warm start: the same word in live and shadow
        live_word = random_gain();
        host_write(2'd0, bin, live_word);
        host_write(2'd1, bin, live_word);
        host_write(2'd2, bin, {$urandom_range(1) == 1 ? 24'($urandom) : 24'd0, 8'd0});
      end
      default: begin
        host_write(2'd1, bin, random_gain());
        host_write(2'd2, bin, $urandom);
      end
    endcase
    last_host_bin = bin;
    host_pending = 1'b1;
    repeat ($urandom_range(6)) @(negedge clk);
    adapt_run = 1'b1;
    drive_update();
    upd_valid = 1'b1;
    upd_bin = bin;
  endtask

  // Reset in mid-traffic: updates in flight are lost, so the model takes the tables as they are
  task automatic reset_in_traffic();
    rst_n = 1'b0;
    adapt_run = 1'b0;
    upd_valid = 1'b0;
    secant_clear = 1'b0;
    repeat (2) @(negedge clk);
    for (int bin = 0; bin < 256; bin++) begin
      model_shadow[bin] = u_shadow.u_macro.mem[bin];
      model_count[bin] = u_count.u_macro.mem[bin];
    end
    expect_bin.delete();
    expect_shadow.delete();
    expect_count.delete();
    expect_num_i.delete();
    expect_num_q.delete();
    expect_den.delete();
    expect_term.delete();
    land_valid[0] = 1'b0;
    land_valid[1] = 1'b0;
    model_num_i = 0;
    model_num_q = 0;
    model_den = 0;
    model_terms = 0;
    rst_n = 1'b1;
    adapt_run = 1'b1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model_num_i = 0;
    model_num_q = 0;
    model_den = 0;
    model_terms = 0;
    land_valid[0] = 1'b0;
    land_valid[1] = 1'b0;
    for (int bin = 0; bin < 256; bin++) begin
      last_accept[bin] = -10;
    end

    // Random start contents, written by the host port before adaptation
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int bin = 0; bin < 256; bin++) begin
      host_write(2'd0, 8'(bin), random_gain());
      host_write(2'd1, 8'(bin), random_gain());
      host_write(2'd2, 8'(bin), {24'($urandom), 8'd0});
    end
    slope_i = 16'($urandom);
    slope_q = 16'($urandom);

    adapt_run = 1'b1;
    while (cycle < CYCLES) begin
      if (cycle == CYCLES / 2) begin
        reset_in_traffic();
      end
      drive_update();
      scan_en = $urandom_range(99) < 5;
      secant_clear = $urandom_range(999) < 5;
      @(negedge clk);
      if ($urandom_range(999) < 15) begin
        secant_clear = 1'b0;
        pause();
        @(negedge clk);
      end
    end

    adapt_run = 1'b0;
    upd_valid = 1'b0;
    secant_clear = 1'b0;
    repeat (12) @(negedge clk);

    // Final table contents
    for (int bin = 0; bin < 256; bin++) begin
      if (u_shadow.u_macro.mem[bin] !== model_shadow[bin] || u_count.u_macro.mem[bin] !== model_count[bin]) begin
        $error("bin %0d holds %h %h, expected %h %h", bin,
               u_shadow.u_macro.mem[bin], u_count.u_macro.mem[bin], model_shadow[bin], model_count[bin]);
        errors++;
      end
    end
    if (expect_bin.size() != 0) begin
      $error("%0d updates never written", expect_bin.size());
      errors++;
    end

    $display("updates %0d, distance-1 %0d, distance-2 %0d, collisions %0d, saturated %0d",
             updates, distance_1, distance_2, u_shadow.u_macro.collision_count, saturated);
    $display("host writes %0d, updates of a host-written bin at once %0d, secant terms %0d, zero steps %0d, secant clears %0d, gated cycles %0d",
             host_writes, host_then_update, terms, zero_steps, clears, gated_cycles);
    if (distance_1 == 0 || distance_2 == 0 || u_shadow.u_macro.collision_count == 0 || saturated == 0
        || host_then_update == 0 || terms == 0 || zero_steps == 0 || gated_cycles == 0) begin
      $error("a case was not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS update_engine_tb");
    end else begin
      $display("FAIL update_engine_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
