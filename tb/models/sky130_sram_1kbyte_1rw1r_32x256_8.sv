// Simulation model of the 256x32 1rw1r SRAM macro, pin and cycle compatible

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [0:255];

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [7:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [7:0]  addr1_reg;
  logic        collision;

  // Same-address port-1 reads and port-0 writes captured at one edge
  int unsigned collision_count;

  initial begin
    collision_count = 0;
  end

  // Input registers
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    collision <= !csb0 && !web0 && !csb1 && addr0 == addr1;
    if (!csb0 && !web0 && !csb1 && addr0 == addr1) begin
      collision_count <= collision_count + 1;
    end
  end

  // Write and port-0 read
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0_reg[lane]) begin
          mem[addr0_reg][lane*8 +: 8] <= din0_reg[lane*8 +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= mem[addr0_reg];
    end else begin
      dout0 <= 'x;
    end
  end

  // Port-1 read. A collision gives X in four-state simulation. Where X
  // becomes 0, the word comes out inverted, so that any use of it shows.
  always @(negedge clk1) begin
    if (csb1_reg) begin
      dout1 <= 'x;
    end else if (collision) begin
      dout1 <= ~mem[addr1_reg] ^ 32'hxxxx_xxxx;
    end else begin
      dout1 <= mem[addr1_reg];
    end
  end

endmodule
