module eu_lane_round (
  input  logic [39:0] magnitude,
  input  logic        sticky,
  input  logic        sign,
  input  logic [5:0]  frame,
  output logic [15:0] result
);

  logic [5:0] leading_zeros;
  logic zero;
  logic [5:0] shift;
  logic [39:0] normalized;
  logic round_up;
  logic [5:0] exponent;
  logic [16:0] rounded;
  logic overflow;

  // leading-zero count
  always_comb begin
    leading_zeros = 6'd40;
    for (int index = 0; index < 40; index++) begin
      if (magnitude[index]) begin
        leading_zeros = 6'(39 - index);
      end
    end
  end

  assign zero = ~(|magnitude);

  // normalize, stopping at the subnormal exponent
  assign shift = (leading_zeros < frame) ? leading_zeros : frame;
  assign normalized = magnitude << shift;

  // round to nearest even
  assign round_up = normalized[28] & (normalized[29] | (|normalized[27:0]) | sticky);

  // A subnormal result has no hidden bit and gets exponent field 0. A carry out
  // of the mantissa raises the exponent by itself.
  assign exponent = frame - shift + {5'd0, normalized[39]};
  assign rounded = {1'b0, exponent, normalized[38:29]} + {16'd0, round_up};
  assign overflow = rounded[16:10] >= 7'd31;

  always_comb begin
    if (zero) begin
      result = 16'h0000;
    end else if (overflow) begin
      result = {sign, 15'h7c00};
    end else begin
      result = {sign, rounded[14:0]};
    end
  end

endmodule
