// Uplink pass-through, two register stages on core_clk

module dpd_uplink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [15:0] in_i0,
  input  logic [15:0] in_q0,
  input  logic [15:0] in_i1,
  input  logic [15:0] in_q1,
  output logic        out_valid,
  output logic        out_frame,
  output logic [15:0] out_i0,
  output logic [15:0] out_q0,
  output logic [15:0] out_i1,
  output logic [15:0] out_q1
);

  // Stage names are kept for the floorplan, which places stage_south_* by
  // the south pins and stage_north_* by the north pins.
  logic        stage_south_valid;
  logic        stage_south_frame;
  logic [15:0] stage_south_i0;
  logic [15:0] stage_south_q0;
  logic [15:0] stage_south_i1;
  logic [15:0] stage_south_q1;
  logic        stage_north_valid;
  logic        stage_north_frame;
  logic [15:0] stage_north_i0;
  logic [15:0] stage_north_q0;
  logic [15:0] stage_north_i1;
  logic [15:0] stage_north_q1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_south_valid <= 1'b0;
      stage_south_frame <= 1'b0;
      stage_north_valid <= 1'b0;
      stage_north_frame <= 1'b0;
    end else begin
      stage_south_valid <= in_valid;
      stage_south_frame <= in_frame;
      stage_north_valid <= stage_south_valid;
      stage_north_frame <= stage_south_frame;
    end
  end

  always_ff @(posedge clk) begin
    stage_south_i0 <= in_i0;
    stage_south_q0 <= in_q0;
    stage_south_i1 <= in_i1;
    stage_south_q1 <= in_q1;
    stage_north_i0 <= stage_south_i0;
    stage_north_q0 <= stage_south_q0;
    stage_north_i1 <= stage_south_i1;
    stage_north_q1 <= stage_south_q1;
  end

  assign out_valid = stage_north_valid;
  assign out_frame = stage_north_frame;
  assign out_i0 = stage_north_i0;
  assign out_q0 = stage_north_q0;
  assign out_i1 = stage_north_i1;
  assign out_q1 = stage_north_q1;

endmodule
