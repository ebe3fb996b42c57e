// Sequential divider for the estimator, sat_16((dividend * 4096) / divisor)
// rounded toward zero, with the sign flipped when negate is set. It runs a
// restoring division of the magnitude over 16 quotient bits, one a cycle,
// and saturates when the top quotient bit is set.

module dpd_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [47:0] dividend,
  input  logic [47:0] divisor,
  input  logic        negate,
  output logic        done,
  output logic [15:0] quotient
);

  logic [47:0] magnitude;
  logic [47:0] remainder;
  logic [15:0] low_bits;
  logic [47:0] divisor_held;
  logic        negative;
  logic [14:0] bits;
  logic [4:0]  step;
  logic [48:0] shifted;
  // Bit 48 of a fitting trial is always zero, because the remainder stays
  // below the divisor.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [49:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fits;
  logic [15:0] bits_next;

  assign magnitude = dividend[47] ? -dividend : dividend;
  assign shifted = {remainder, low_bits[15]};
  assign trial = {1'b0, shifted} - {2'b00, divisor_held};
  assign fits = !trial[49];
  assign bits_next = {bits[14:0], fits};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      done <= 1'b0;
      quotient <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        step <= 5'd16;
      end else if (step != 5'd0) begin
        step <= step - 5'd1;
        if (step == 5'd1) begin
          done <= 1'b1;
          if (bits_next[15]) begin
            quotient <= negative ? 16'h8000 : 16'h7FFF;
          end else if (negative) begin
            quotient <= -bits_next;
          end else begin
            quotient <= bits_next;
          end
        end
      end
    end
  end

  // Quotient bit 15 is the first one formed, so the initial remainder is the
  // magnitude without its four low bits, and a set bit 15 means saturation.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {4'h0, magnitude[47:4]};
      low_bits <= {magnitude[3:0], 12'h000};
      divisor_held <= divisor;
      negative <= dividend[47] ^ negate;
      bits <= '0;
    end else begin
      remainder <= fits ? trial[47:0] : shifted[47:0];
      low_bits <= {low_bits[14:0], 1'b0};
      bits <= bits_next[14:0];
    end
  end

endmodule
