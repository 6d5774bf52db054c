module eu_lane_multiply (
  input  logic [14:0] a,
  input  logic [14:0] b,
  input  logic [14:0] c,
  output logic [21:0] product,
  output logic [39:0] addend,
  output logic        sticky,
  output logic [5:0]  frame
);

  logic [10:0] a_significand;
  logic [10:0] b_significand;
  logic [10:0] c_significand;
  logic [4:0] a_exponent;
  logic [4:0] b_exponent;
  logic [4:0] c_exponent;
  logic [5:0] product_frame;
  logic [5:0] addend_frame;
  logic [6:0] distance;
  logic [5:0] align_amount;
  logic [50:0] aligned;

  // unpack, with subnormals at exponent 1
  assign a_significand = {|a[14:10], a[9:0]};
  assign b_significand = {|b[14:10], b[9:0]};
  assign c_significand = {|c[14:10], c[9:0]};
  assign a_exponent = {a[14:11], a[10] | ~(|a[14:10])};
  assign b_exponent = {b[14:11], b[10] | ~(|b[14:10])};
  assign c_exponent = {c[14:11], c[10] | ~(|c[14:10])};

  assign product = a_significand * b_significand;

  // The sum is formed in a 40-bit window with the product in bits 26:5. Bit 0
  // weighs 2**(frame - 53). The five bits below the product hold every addend
  // bit when an operand is subnormal, so that only normal products lose addend
  // bits to the sticky bit.
  assign product_frame = {1'b0, a_exponent} + {1'b0, b_exponent} - 6'd2;
  assign addend_frame = {1'b0, c_exponent} - 6'd1;
  assign distance = {1'b0, product_frame} - {1'b0, addend_frame};

  // an addend more than two bits above the product anchors the window instead
  always_comb begin
    if (distance[6]) begin
      align_amount = 6'd0;
      frame = addend_frame;
    end else if (distance[5:0] > 6'd40) begin
      align_amount = 6'd40;
      frame = product_frame;
    end else begin
      align_amount = distance[5:0];
      frame = product_frame;
    end
  end

  // addend starts in bits 39:29 and moves right
  assign aligned = {c_significand, 40'd0} >> align_amount;
  assign addend = aligned[50:11];
  assign sticky = |aligned[10:0];

endmodule
