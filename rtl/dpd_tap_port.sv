// Port 0 of one tap's three tables while adaptation is paused. After reset
// it writes the reset content of every table, then it serves commits and
// single host accesses. A commit takes two cycles a bin: all three tables are
// read in one, and in the next the previous bin, if it was hit, gets its live
// and shadow words swapped and its count cleared. Each operation first drops
// adapt_run and waits for adapt_idle, so the update loop's last write has
// landed before the port changes hands.

module dpd_tap_port #(
  parameter int TAP = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic        init_done,
  input  logic        commit_start,
  output logic        commit_busy,

  // host_req is held until the cycle of host_ack
  input  logic        host_req,
  input  logic        host_we,
  input  logic [1:0]  host_table,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,

  input  logic        adapt_enable,
  output logic        adapt_run,
  input  logic        adapt_idle,

  output logic        live_en,
  output logic        live_we,
  output logic [7:0]  live_addr,
  output logic [31:0] live_wdata,
  input  logic [31:0] live_rdata,

  output logic        shadow_en,
  output logic        shadow_we,
  output logic [7:0]  shadow_addr,
  output logic [31:0] shadow_wdata,
  input  logic [31:0] shadow_rdata,

  output logic        count_en,
  output logic        count_we,
  output logic [7:0]  count_addr,
  output logic [31:0] count_wdata,
  input  logic [31:0] count_rdata
);

  localparam logic [31:0] RESET_GAIN = (TAP == 0) ? 32'h0000_1000 : 32'h0000_0000;

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    PAUSE,
    COMMIT,
    HOST_ISSUE,
    HOST_READ,
    HOST_ACK
  } state_t;

  state_t      state;
  logic [9:0]  step;
  logic        commit_pending;
  logic [31:0] live_word;
  logic [31:0] shadow_word;
  logic [31:0] count_word;
  logic        request;
  logic        commit_last;
  logic        commit_read;
  logic        commit_write;
  logic [7:0]  commit_write_addr;

  assign request = host_req || commit_pending || commit_start;
  assign commit_last = step == 10'd513;

  // Even steps read bin step/2. Odd steps write back the bin read two steps
  // earlier, whose words were registered at the end of the step between.
  assign commit_read = !step[0] && !step[9];
  assign commit_write = step[0] && step[9:1] != 9'd0 && count_word[7:0] != 8'd0;
  assign commit_write_addr = step[8:1] - 8'd1;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PAUSE;
      step <= '0;
      init_done <= 1'b0;
      adapt_run <= 1'b0;
    end else begin
      adapt_run <= adapt_enable && state == IDLE && !request;
      case (state)
        INIT: begin
          step <= step + 10'd1;
          if (step[7:0] == 8'd255) begin
            state <= IDLE;
            step <= '0;
            init_done <= 1'b1;
          end
        end
        IDLE: begin
          if (request) begin
            state <= PAUSE;
          end
        end
        PAUSE: begin
          if (adapt_idle) begin
            if (!init_done) begin
              state <= INIT;
            end else if (commit_pending) begin
              state <= COMMIT;
            end else begin
              state <= HOST_ISSUE;
            end
          end
        end
        COMMIT: begin
          step <= step + 10'd1;
          if (commit_last) begin
            state <= host_req ? HOST_ISSUE : IDLE;
            step <= '0;
          end
        end
        HOST_ISSUE: begin
          state <= HOST_READ;
        end
        HOST_READ: begin
          state <= HOST_ACK;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Commit request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit_start) begin
      commit_pending <= 1'b1;
    end else if (state == COMMIT) begin
      commit_pending <= 1'b0;
    end
  end

  assign commit_busy = commit_pending || state == COMMIT;

  // Read data registers, shared by commit and host reads
  always_ff @(posedge clk) begin
    if ((state == COMMIT && step[0]) || state == HOST_READ) begin
      live_word <= live_rdata;
      shadow_word <= shadow_rdata;
      count_word <= count_rdata;
    end
  end

  assign host_ack = state == HOST_ACK;

  always_comb begin
    case (host_table)
      2'd0: host_rdata = live_word;
      2'd1: host_rdata = shadow_word;
      default: host_rdata = count_word;
    endcase
  end

  // Port 0 requests
  always_comb begin
    live_en = 1'b0;
    live_we = 1'b0;
    live_addr = host_addr;
    live_wdata = host_wdata;
    shadow_en = 1'b0;
    shadow_we = 1'b0;
    shadow_addr = host_addr;
    shadow_wdata = host_wdata;
    count_en = 1'b0;
    count_we = 1'b0;
    count_addr = host_addr;
    count_wdata = host_wdata;
    case (state)
      INIT: begin
        live_en = 1'b1;
        live_we = 1'b1;
        live_addr = step[7:0];
        live_wdata = RESET_GAIN;
        shadow_en = 1'b1;
        shadow_we = 1'b1;
        shadow_addr = step[7:0];
        shadow_wdata = RESET_GAIN;
        count_en = 1'b1;
        count_we = 1'b1;
        count_addr = step[7:0];
        count_wdata = '0;
      end
      COMMIT: begin
        live_en = commit_read || commit_write;
        live_we = step[0];
        live_addr = step[0] ? commit_write_addr : step[8:1];
        live_wdata = shadow_word;
        shadow_en = commit_read || commit_write;
        shadow_we = step[0];
        shadow_addr = step[0] ? commit_write_addr : step[8:1];
        shadow_wdata = live_word;
        count_en = commit_read || commit_write;
        count_we = step[0];
        count_addr = step[0] ? commit_write_addr : step[8:1];
        count_wdata = {count_word[31:8], 8'd0};
      end
      HOST_ISSUE: begin
        live_en = host_table == 2'd0;
        live_we = host_we;
        shadow_en = host_table == 2'd1;
        shadow_we = host_we;
        count_en = host_table[1];
        count_we = host_we;
      end
      default: begin
      end
    endcase
  end

endmodule
