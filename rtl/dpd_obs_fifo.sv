// Observation FIFO from obs_clk to core_clk, 16 entries with Gray pointers.
// The write side opens one cycle after obs_rst_n is released and tells the
// read side through a synchronizer. While the read side sees it closed, the
// read pointer is held at zero and the synchronized write pointer is
// ignored, so a reset of either side never replays stale entries.

module dpd_obs_fifo (
  input  logic        obs_clk,
  input  logic        obs_rst_n,
  input  logic        obs_valid,
  input  logic [11:0] obs_i,
  input  logic [11:0] obs_q,

  input  logic        clk,
  input  logic        rst_n,
  output logic        rd_valid,
  output logic [11:0] rd_i,
  output logic [11:0] rd_q,
  output logic        flush,
  output logic        overflow
);

  // Boundary registers
  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;

  always_ff @(posedge obs_clk or negedge obs_rst_n) begin
    if (!obs_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= obs_valid;
    end
  end

  always_ff @(posedge obs_clk) begin
    in_i <= obs_i;
    in_q <= obs_q;
  end

  // Write side
  logic       write_open;
  logic [4:0] wr_bin;
  logic [4:0] wr_gray;
  logic [4:0] wr_bin_next;
  logic [4:0] rd_gray_obs;
  logic       full;
  logic       write;
  logic       dropped;
  logic       overflow_toggle;
  logic       overflow_pending;
  logic       overflow_ack;
  logic       overflow_send;

  logic [23:0] memory [16];

  assign full = wr_gray == {~rd_gray_obs[4:3], rd_gray_obs[2:0]};
  assign write = in_valid && write_open && !full;
  assign wr_bin_next = wr_bin + 5'd1;

  // The toggle flips again only after the read side has returned its last
  // change, because two flips within one core_clk cycle would cancel out.
  // Overflows in the meantime are merged into the pending flip.
  assign dropped = in_valid && write_open && full;
  assign overflow_send = (dropped || overflow_pending) && overflow_toggle == overflow_ack;

  always_ff @(posedge obs_clk or negedge obs_rst_n) begin
    if (!obs_rst_n) begin
      write_open <= 1'b0;
      wr_bin <= '0;
      wr_gray <= '0;
      overflow_toggle <= 1'b0;
      overflow_pending <= 1'b0;
    end else begin
      write_open <= 1'b1;
      if (write) begin
        wr_bin <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
      if (overflow_send) begin
        overflow_toggle <= !overflow_toggle;
      end
      overflow_pending <= (dropped || overflow_pending) && !overflow_send;
    end
  end

  always_ff @(posedge obs_clk) begin
    if (write) begin
      memory[wr_bin[3:0]] <= {in_q, in_i};
    end
  end

  // Read side
  logic       read_open;
  logic [4:0] wr_gray_core;
  logic [4:0] rd_bin;
  logic [4:0] rd_gray;
  logic [4:0] rd_bin_next;
  logic       read;
  logic       overflow_sync;
  logic       overflow_seen;
  logic       overflow_last;

  dpd_sync #(
    .WIDTH (7)
  ) u_write_state_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({overflow_toggle, write_open, wr_gray}),
    .q     ({overflow_sync, read_open, wr_gray_core})
  );

  assign read = read_open && rd_gray != wr_gray_core;
  assign rd_bin_next = rd_bin + 5'd1;
  assign flush = !read_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read;
      if (!read_open) begin
        rd_bin <= '0;
        rd_gray <= '0;
      end else if (read) begin
        rd_bin <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  // The entry is stable here, because the write pointer that covers it has
  // crossed two flops after the write.
  always_ff @(posedge clk) begin
    if (read) begin
      {rd_q, rd_i} <= memory[rd_bin[3:0]];
    end
  end

  // Overflow pulse. The extra flop delays the toggle by one cycle past the
  // open flag, so the toggle's drop on an observation reset is always seen
  // while the read side is already closed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
      overflow_last <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      overflow_last <= overflow_seen;
    end
  end

  assign overflow = read_open && overflow_seen != overflow_last;

  // Read pointer and overflow acknowledge to the write side
  dpd_sync #(
    .WIDTH (5)
  ) u_rd_gray_sync (
    .clk   (obs_clk),
    .rst_n (obs_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_obs)
  );

  dpd_sync u_overflow_ack_sync (
    .clk   (obs_clk),
    .rst_n (obs_rst_n),
    .d     (overflow_seen),
    .q     (overflow_ack)
  );

endmodule
