// Control and status registers on core_clk, behind the reg_clk front end.
// The core takes a request when the synchronized request level rises, captures
// the held address and data, performs the access (a table access goes through
// the taps' host ports) and raises its acknowledge until the level falls.
// After a core reset it serves nothing until init has ended and it has seen the
// request level low, so a request left over from before the reset never runs.

module dpd_reg_file (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        init_done,
  input  logic        commit_busy,
  input  logic        fifo_overflow,
  input  logic        pairing_lost,

  input  logic        delay_load,
  input  logic [5:0]  new_delay_integer,
  input  logic [7:0]  new_delay_fraction,
  input  logic        gain_load,
  input  logic [15:0] new_gain_i,
  input  logic [15:0] new_gain_q,
  input  logic [2:0]  slope_load,
  input  logic [15:0] new_slope_i,
  input  logic [15:0] new_slope_q,
  input  logic [31:0] error_power,
  input  logic [15:0] block_count,
  input  logic        block_done,

  output logic        adapt_enable,
  output logic        auto_commit,
  output logic        secant_enable,
  output logic        align_enable,
  output logic [3:0]  shift_base,
  output logic [15:0] block_length,
  output logic [5:0]  delay_integer,
  output logic [7:0]  delay_fraction,
  output logic [15:0] gain_i,
  output logic [15:0] gain_q,
  output logic [15:0] slope0_i,
  output logic [15:0] slope0_q,
  output logic [15:0] slope1_i,
  output logic [15:0] slope1_q,
  output logic [15:0] slope2_i,
  output logic [15:0] slope2_q,
  output logic        commit_start,

  output logic        host_req,
  output logic        host_we,
  output logic [1:0]  host_tap,
  output logic [1:0]  host_table,
  output logic [7:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_BLOCK_LENGTH = 8'h04;
  localparam logic [7:0] ADDR_UPDATE_CONTROL = 8'h05;
  localparam logic [7:0] ADDR_DELAY = 8'h06;
  localparam logic [7:0] ADDR_GAIN_PHASE = 8'h07;
  localparam logic [7:0] ADDR_SLOPE0 = 8'h08;
  localparam logic [7:0] ADDR_SLOPE1 = 8'h09;
  localparam logic [7:0] ADDR_SLOPE2 = 8'h0A;
  localparam logic [7:0] ADDR_TABLE_SELECT = 8'h0B;
  localparam logic [7:0] ADDR_TABLE_DATA = 8'h0C;
  localparam logic [7:0] ADDR_ERROR_POWER = 8'h0D;

  localparam logic [31:0] ID_VALUE = 32'h4D44_5044;
  localparam logic [15:0] MIN_BLOCK_LENGTH = 16'd64;
  localparam logic [5:0] MAX_DELAY_INTEGER = 6'd61;
  localparam logic [15:0] UNITY = 16'h1000;

  // Each handshake level that crosses to reg_clk, and host_req, is one bit of
  // the state register, so the crossings start from flip-flops:
  // bit 0 alive, bit 1 idle, bit 2 acknowledge, bit 3 host request.
  localparam logic [3:0] WAIT = 4'b0000;
  localparam logic [3:0] IDLE = 4'b0011;
  localparam logic [3:0] DECODE = 4'b0001;
  localparam logic [3:0] TABLE_ACCESS = 4'b1001;
  localparam logic [3:0] ACK = 4'b0101;

  logic        req_level;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] core_rdata;
  logic        req_sync;
  logic [3:0]  state;

  logic        cmd_we;
  logic [7:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic        table_hit;
  logic        write_strobe;
  logic        respond;
  logic [31:0] read_data;

  logic [1:0]  table_tap;
  logic [1:0]  table_select;
  logic [7:0]  table_bin;
  logic        overflow_seen;
  logic        block_seen;
  logic        pairing_lost_seen;

  // reg_clk side
  dpd_reg_front u_front (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .core_alive (state[0]),
    .core_idle  (state[1]),
    .core_ack   (state[2]),
    .core_rdata (core_rdata)
  );

  dpd_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= table_hit ? TABLE_ACCESS : ACK;
        end
        TABLE_ACCESS: begin
          if (host_ack) begin
            state <= ACK;
          end
        end
        ACK: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          if (init_done && !req_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request capture, qualified by the synchronized level
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      cmd_we <= held_we;
      cmd_addr <= held_addr;
      cmd_wdata <= held_wdata;
    end
  end

  assign table_hit = cmd_addr == ADDR_TABLE_DATA;
  assign write_strobe = state == DECODE && cmd_we;
  assign respond = (state == DECODE && !table_hit) || (state == TABLE_ACCESS && host_ack);

  // Read data, 0 for every write
  always_ff @(posedge clk) begin
    if (respond) begin
      core_rdata <= cmd_we ? '0 : (table_hit ? host_rdata : read_data);
    end
  end

  // Host access to the tables
  assign host_req = state[3];
  assign host_we = cmd_we;
  assign host_tap = table_tap;
  assign host_table = table_select;
  assign host_addr = table_bin;
  assign host_wdata = cmd_wdata;

  // Register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_enable <= 1'b0;
      auto_commit <= 1'b0;
      secant_enable <= 1'b0;
      align_enable <= 1'b0;
      block_length <= 16'd4096;
      shift_base <= 4'd12;
      table_tap <= '0;
      table_select <= '0;
      table_bin <= '0;
      commit_start <= 1'b0;
    end else begin
      commit_start <= write_strobe && cmd_addr == ADDR_COMMAND && cmd_wdata[0];
      if (write_strobe && cmd_addr == ADDR_CONTROL) begin
        adapt_enable <= cmd_wdata[0];
        auto_commit <= cmd_wdata[1];
        secant_enable <= cmd_wdata[2];
        align_enable <= cmd_wdata[3];
      end
      if (write_strobe && cmd_addr == ADDR_BLOCK_LENGTH) begin
        block_length <= (cmd_wdata[15:0] < MIN_BLOCK_LENGTH) ? MIN_BLOCK_LENGTH : cmd_wdata[15:0];
      end
      if (write_strobe && cmd_addr == ADDR_UPDATE_CONTROL) begin
        shift_base <= cmd_wdata[3:0];
      end
      if (write_strobe && cmd_addr == ADDR_TABLE_SELECT) begin
        table_tap <= cmd_wdata[1:0];
        table_select <= cmd_wdata[3:2];
        table_bin <= cmd_wdata[15:8];
      end else if (state == TABLE_ACCESS && host_ack) begin
        table_bin <= table_bin + 8'd1;
      end
    end
  end

  // Estimator results; a host write in the same cycle wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_integer <= '0;
      delay_fraction <= '0;
      gain_i <= UNITY;
      gain_q <= '0;
      slope0_i <= UNITY;
      slope0_q <= '0;
      slope1_i <= UNITY;
      slope1_q <= '0;
      slope2_i <= UNITY;
      slope2_q <= '0;
    end else begin
      if (write_strobe && cmd_addr == ADDR_DELAY) begin
        delay_integer <= (cmd_wdata[5:0] > MAX_DELAY_INTEGER) ? MAX_DELAY_INTEGER : cmd_wdata[5:0];
        delay_fraction <= cmd_wdata[15:8];
      end else if (delay_load) begin
        delay_integer <= new_delay_integer;
        delay_fraction <= new_delay_fraction;
      end

      if (write_strobe && cmd_addr == ADDR_GAIN_PHASE) begin
        gain_i <= cmd_wdata[15:0];
        gain_q <= cmd_wdata[31:16];
      end else if (gain_load) begin
        gain_i <= new_gain_i;
        gain_q <= new_gain_q;
      end

      if (write_strobe && cmd_addr == ADDR_SLOPE0) begin
        slope0_i <= cmd_wdata[15:0];
        slope0_q <= cmd_wdata[31:16];
      end else if (slope_load[0]) begin
        slope0_i <= new_slope_i;
        slope0_q <= new_slope_q;
      end

      if (write_strobe && cmd_addr == ADDR_SLOPE1) begin
        slope1_i <= cmd_wdata[15:0];
        slope1_q <= cmd_wdata[31:16];
      end else if (slope_load[1]) begin
        slope1_i <= new_slope_i;
        slope1_q <= new_slope_q;
      end

      if (write_strobe && cmd_addr == ADDR_SLOPE2) begin
        slope2_i <= cmd_wdata[15:0];
        slope2_q <= cmd_wdata[31:16];
      end else if (slope_load[2]) begin
        slope2_i <= new_slope_i;
        slope2_q <= new_slope_q;
      end
    end
  end

  // Sticky status; a new event in the cycle of its clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
      block_seen <= 1'b0;
      pairing_lost_seen <= 1'b0;
    end else begin
      if (fifo_overflow) begin
        overflow_seen <= 1'b1;
      end else if (write_strobe && cmd_addr == ADDR_COMMAND && cmd_wdata[1]) begin
        overflow_seen <= 1'b0;
      end
      if (block_done) begin
        block_seen <= 1'b1;
      end else if (write_strobe && cmd_addr == ADDR_COMMAND && cmd_wdata[2]) begin
        block_seen <= 1'b0;
      end
      if (pairing_lost) begin
        pairing_lost_seen <= 1'b1;
      end else if (write_strobe && cmd_addr == ADDR_COMMAND && cmd_wdata[3]) begin
        pairing_lost_seen <= 1'b0;
      end
    end
  end

  // Read multiplexer
  always_comb begin
    case (cmd_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CONTROL: read_data = {28'd0, align_enable, secant_enable, auto_commit, adapt_enable};
      ADDR_STATUS: read_data = {block_count, 11'd0, pairing_lost_seen, block_seen, overflow_seen, commit_busy, init_done};
      ADDR_BLOCK_LENGTH: read_data = {16'd0, block_length};
      ADDR_UPDATE_CONTROL: read_data = {28'd0, shift_base};
      ADDR_DELAY: read_data = {16'd0, delay_fraction, 2'd0, delay_integer};
      ADDR_GAIN_PHASE: read_data = {gain_q, gain_i};
      ADDR_SLOPE0: read_data = {slope0_q, slope0_i};
      ADDR_SLOPE1: read_data = {slope1_q, slope1_i};
      ADDR_SLOPE2: read_data = {slope2_q, slope2_i};
      ADDR_TABLE_SELECT: read_data = {16'd0, table_bin, 4'd0, table_select, table_tap};
      ADDR_ERROR_POWER: read_data = error_power;
      default: read_data = '0;
    endcase
  end

endmodule
