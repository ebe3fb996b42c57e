// Transmit input registers and the credit count behind tx_in_ready

module dpd_input_stage #(
  parameter int CREDITS = 11
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,
  input  logic        tx_in_valid,
  output logic        tx_in_ready,
  input  logic [11:0] tx_in_i,
  input  logic [11:0] tx_in_q,
  input  logic        pop_return,
  output logic        in_valid,
  output logic [11:0] in_i,
  output logic [11:0] in_q
);

  logic       offered;
  logic       ready_seen;
  logic [3:0] used;
  logic [3:0] used_next;
  logic [3:0] reserved;

  // Boundary registers
  always_ff @(posedge clk) begin
    offered <= tx_in_valid;
    in_i <= tx_in_i;
    in_q <= tx_in_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= tx_in_ready;
    end
  end

  assign in_valid = offered & ready_seen;

  // Credit count
  // An accept is seen through in_valid one cycle after its edge, so a high
  // tx_in_ready holds a credit of its own until then.
  assign used_next = used + {3'b000, in_valid} - {3'b000, pop_return};
  assign reserved = used_next + {3'b000, tx_in_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= 4'd0;
      tx_in_ready <= 1'b0;
    end else begin
      used <= used_next;
      tx_in_ready <= init_done & (reserved < 4'(CREDITS));
    end
  end

endmodule
