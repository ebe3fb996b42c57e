// Register port front end on reg_clk. The host's request is registered at the
// pins and handed to the core as a level, with its address and data held still
// until the core has answered. The core's state comes back as three
// synchronized levels: a transfer ends on the core's acknowledge, or with read
// data 0 when the core leaves service (core reset) before it acknowledges.

module dpd_reg_front (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_level,
  output logic        held_we,
  output logic [7:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_alive,
  input  logic        core_idle,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic req_seen;
  logic alive_sync;
  logic idle_sync;
  logic ack_sync;
  logic front_idle;
  logic start;
  logic finish;

  // Core state levels
  dpd_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_alive, core_idle, core_ack}),
    .q     ({alive_sync, idle_sync, ack_sync})
  );

  // Boundary request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= reg_req;
    end
  end

  assign front_idle = !req_level && !reg_ack;
  assign start = front_idle && idle_sync && req_seen;
  assign finish = req_level && (ack_sync || !alive_sync);

  // Address and data are taken once, as the request level rises. They have no
  // reset, so that a front-end reset cannot change them while the core may
  // still be capturing them.
  always_ff @(posedge clk) begin
    if (start) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        req_level <= 1'b1;
      end
      if (finish) begin
        req_level <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= ack_sync ? core_rdata : '0;
      end
      if (reg_ack && !req_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

endmodule
