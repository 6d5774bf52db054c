module eu_lane_add (
  input  logic [21:0] product,
  input  logic        product_sign,
  input  logic [39:0] addend,
  input  logic        addend_sign,
  input  logic        sticky,
  output logic [39:0] magnitude,
  output logic        sign
);

  logic [39:0] product_window;
  logic subtract;
  logic [39:0] sum;
  logic [40:0] difference;
  logic [39:0] reverse;

  assign product_window = {13'd0, product, 5'd0};
  assign subtract = product_sign ^ addend_sign;

  // no carry out, since the addend is at most 2**40 - 2**29 and the product below 2**27
  assign sum = product_window + addend;

  // Subtracting the sticky bit keeps the remainder below bit 0 positive, so it
  // still counts only as sticky. The reverse difference is taken only when the
  // addend is larger, and then no addend bit was lost.
  assign difference = {1'b0, product_window} - {1'b0, addend} - {40'd0, sticky};
  assign reverse = addend - product_window;

  always_comb begin
    if (!subtract) begin
      magnitude = sum;
      sign = product_sign;
    end else if (difference[40]) begin
      magnitude = reverse;
      sign = addend_sign;
    end else begin
      magnitude = difference[39:0];
      sign = product_sign;
    end
  end

endmodule
