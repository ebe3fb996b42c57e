// Accepted samples and their bins, released one per pop_return in order

module dpd_reference_queue #(
  parameter int DEPTH = 11
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [7:0]  smp_bin,
  input  logic        pop_return,
  output logic        ref_valid,
  output logic [11:0] ref_i,
  output logic [11:0] ref_q,
  output logic [7:0]  ref_bin
);

  logic [31:0] store [DEPTH];
  logic [3:0]  head;
  logic [3:0]  tail;

  // Queue
  // The credit count keeps at most DEPTH samples between acceptance and
  // pop_return, so neither a full nor an empty flag is needed.
  always_ff @(posedge clk) begin
    if (smp_valid) begin
      store[tail] <= {smp_bin, smp_q, smp_i};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
    end else begin
      if (pop_return) begin
        head <= (head == 4'(DEPTH - 1)) ? 4'd0 : head + 4'd1;
      end
      if (smp_valid) begin
        tail <= (tail == 4'(DEPTH - 1)) ? 4'd0 : tail + 4'd1;
      end
    end
  end

  // Released sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
    end else begin
      ref_valid <= pop_return;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_return) begin
      {ref_bin, ref_q, ref_i} <= store[head];
    end
  end

endmodule
