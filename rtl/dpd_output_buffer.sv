// Output rounding, the tx_out register and its skid FIFO. A rounded sample
// goes straight into the tx_out register when that register is free and the
// FIFO is empty, and into the FIFO otherwise. Every sample that leaves tx_out
// is sent back west as a pop_return pulse two registers later, which frees
// its credit in the input stage.

module dpd_output_buffer #(
  parameter int DEPTH = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        psum_valid,
  input  logic [28:0] psum_i,
  input  logic [28:0] psum_q,
  output logic        tx_out_valid,
  input  logic        tx_out_ready,
  output logic [13:0] tx_out_i,
  output logic [13:0] tx_out_q,
  output logic        pop_return
);

  logic        round_valid;
  logic [13:0] round_i;
  logic [13:0] round_q;
  logic [13:0] store_i [DEPTH];
  logic [13:0] store_q [DEPTH];
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [3:0]  level;
  logic        stored;
  logic        out_free;
  logic        take;
  logic        push;
  logic        pop_sent;

  function automatic logic [13:0] round_saturate(input logic [28:0] value);
    logic [16:0] scaled;
    logic [13:0] result;
    scaled = 17'((value + 29'd2048) >> 12);
    if (scaled[16:13] == {4{scaled[16]}}) begin
      result = scaled[13:0];
    end else if (scaled[16]) begin
      result = 14'h2000;
    end else begin
      result = 14'h1fff;
    end
    return result;
  endfunction

  // E6 round and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= psum_valid;
    end
  end

  always_ff @(posedge clk) begin
    round_i <= round_saturate(psum_i);
    round_q <= round_saturate(psum_q);
  end

  // Buffer control
  // tx_out_ready comes straight from the port, because a registered ready
  // would lose or repeat one sample at every stall edge.
  assign stored = level != 4'd0;
  assign out_free = ~tx_out_valid | tx_out_ready;
  assign take = out_free & stored;
  assign push = round_valid & ~(out_free & ~stored);

  // E7 output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_out_valid <= 1'b0;
    end else if (out_free) begin
      tx_out_valid <= stored | round_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      tx_out_i <= stored ? store_i[head] : round_i;
      tx_out_q <= stored ? store_q[head] : round_q;
    end
  end

  // Skid FIFO
  // The credit count keeps a slot free at tail whenever a rounded sample
  // arrives, so every sample is written there and kept only if push moves
  // tail. This keeps tx_out_ready off the write enables of the store.
  always_ff @(posedge clk) begin
    if (round_valid) begin
      store_i[tail] <= round_i;
      store_q[tail] <= round_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      level <= 4'd0;
    end else begin
      if (take) begin
        head <= (head == 4'(DEPTH - 1)) ? 4'd0 : head + 4'd1;
      end
      if (push) begin
        tail <= (tail == 4'(DEPTH - 1)) ? 4'd0 : tail + 4'd1;
      end
      level <= level + {3'b000, push} - {3'b000, take};
    end
  end

  // Pop return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_sent <= 1'b0;
      pop_return <= 1'b0;
    end else begin
      pop_sent <= tx_out_valid & tx_out_ready;
      pop_return <= pop_sent;
    end
  end

endmodule
