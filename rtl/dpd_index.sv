// Sample register and amplitude bin for the tap tables

module dpd_index (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        smp_valid,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic [7:0]  smp_bin
);

  logic [7:0]  coarse_i;
  logic [7:0]  coarse_q;
  logic [15:0] square_i;
  logic [15:0] square_q;
  logic [8:0]  power;
  logic [7:0]  bin;

  // Down-sampled square
  // The ones'-complement magnitude needs no carry chain, and the three
  // dropped bits remove the lower partial-product rows of the squarer.
  assign coarse_i = in_i[10:3] ^ {8{in_i[11]}};
  assign coarse_q = in_q[10:3] ^ {8{in_q[11]}};
  assign square_i = coarse_i * coarse_i;
  assign square_q = coarse_q * coarse_q;
  assign power = 9'(({1'b0, square_i} + {1'b0, square_q}) >> 8);
  assign bin = power[8] ? 8'hff : power[7:0];

  // Sample register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_i <= in_i;
    smp_q <= in_q;
    smp_bin <= bin;
  end

endmodule
