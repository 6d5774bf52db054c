module eu_lane_special (
  input  logic [1:0]  op,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [15:0] c,
  output logic        bypass,
  output logic [15:0] result
);

  localparam logic [1:0]  OP_FMA = 2'd0;
  localparam logic [1:0]  OP_MIN = 2'd1;
  localparam logic [1:0]  OP_MAX = 2'd2;
  localparam logic [15:0] CANONICAL_NAN = 16'h7e00;

  logic a_nan;
  logic b_nan;
  logic c_nan;
  logic a_infinite;
  logic b_infinite;
  logic c_infinite;
  logic a_zero;
  logic b_zero;
  logic c_zero;
  logic product_sign;
  logic product_infinite;
  logic invalid;
  logic fma_bypass;
  logic [15:0] fma_result;
  logic [15:0] a_key;
  logic [15:0] b_key;
  logic a_below;
  logic [15:0] minimum;
  logic [15:0] maximum;
  logic [15:0] sum;

  // operand classes
  assign a_nan = (&a[14:10]) & (|a[9:0]);
  assign b_nan = (&b[14:10]) & (|b[9:0]);
  assign c_nan = (&c[14:10]) & (|c[9:0]);
  assign a_infinite = (&a[14:10]) & ~(|a[9:0]);
  assign b_infinite = (&b[14:10]) & ~(|b[9:0]);
  assign c_infinite = (&c[14:10]) & ~(|c[9:0]);
  assign a_zero = ~(|a[14:0]);
  assign b_zero = ~(|b[14:0]);
  assign c_zero = ~(|c[14:0]);

  // fma results that need no rounding
  assign product_sign = a[15] ^ b[15];
  assign product_infinite = a_infinite | b_infinite;
  assign invalid = a_nan | b_nan | c_nan
                 | (a_infinite & b_zero)
                 | (b_infinite & a_zero)
                 | (product_infinite & c_infinite & (product_sign ^ c[15]));
  assign fma_bypass = invalid | product_infinite | c_infinite | a_zero | b_zero;

  // a zero product leaves the addend exact, and only two negative zeros sum to -0
  always_comb begin
    if (invalid) begin
      fma_result = CANONICAL_NAN;
    end else if (product_infinite) begin
      fma_result = {product_sign, 15'h7c00};
    end else if (c_zero) begin
      fma_result = {product_sign & c[15], 15'h0000};
    end else begin
      fma_result = c;
    end
  end

  // minimumNumber and maximumNumber
  // the keys order sign and magnitude as unsigned numbers, with -0 below +0
  assign a_key = a[15] ? {1'b0, ~a[14:0]} : {1'b1, a[14:0]};
  assign b_key = b[15] ? {1'b0, ~b[14:0]} : {1'b1, b[14:0]};
  assign a_below = a_key < b_key;

  always_comb begin
    if (a_nan & b_nan) begin
      minimum = CANONICAL_NAN;
      maximum = CANONICAL_NAN;
    end else if (a_nan) begin
      minimum = b;
      maximum = b;
    end else if (b_nan) begin
      minimum = a;
      maximum = a;
    end else begin
      minimum = a_below ? a : b;
      maximum = a_below ? b : a;
    end
  end

  // integer add
  assign sum = a + b;

  always_comb begin
    case (op)
      OP_FMA: result = fma_result;
      OP_MIN: result = minimum;
      OP_MAX: result = maximum;
      default: result = sum;
    endcase
  end

  assign bypass = (op != OP_FMA) | fma_bypass;

endmodule
