module eu_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  in_op,
  input  logic [15:0] in_a,
  input  logic [15:0] in_b,
  input  logic [15:0] in_c,
  output logic        out_valid,
  output logic [15:0] out_result
);

  logic operand_valid;
  logic multiply_valid;
  logic add_valid;

  logic operand_clk;
  logic multiply_clk;
  logic add_clk;
  logic result_clk;

  logic [1:0]  operand_op;
  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic [15:0] operand_c;

  logic        special_bypass;
  logic [15:0] special_result;
  logic [21:0] product;
  logic [39:0] addend;
  logic        addend_sticky;
  logic [5:0]  frame;

  logic        multiply_bypass;
  logic [15:0] multiply_special;
  logic [21:0] multiply_product;
  logic        multiply_product_sign;
  logic [39:0] multiply_addend;
  logic        multiply_addend_sign;
  logic        multiply_sticky;
  logic [5:0]  multiply_frame;

  logic [39:0] magnitude;
  logic        sign;

  logic        add_bypass;
  logic [15:0] add_special;
  logic [39:0] add_magnitude;
  logic        add_sign;
  logic        add_sticky;
  logic [5:0]  add_frame;

  logic [15:0] rounded;

  // valid bits on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      multiply_valid <= 1'b0;
      add_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      multiply_valid <= operand_valid;
      add_valid <= multiply_valid;
      out_valid <= add_valid;
    end
  end

  // one gate per stage, opened by the valid bit entering it
  eu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  eu_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  eu_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  eu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // operand registers
  always_ff @(posedge operand_clk) begin
    operand_op <= in_op;
    operand_a <= in_a;
    operand_b <= in_b;
    operand_c <= in_c;
  end

  // multiply and align
  eu_lane_special u_special (
    .op     (operand_op),
    .a      (operand_a),
    .b      (operand_b),
    .c      (operand_c),
    .bypass (special_bypass),
    .result (special_result)
  );

  eu_lane_multiply u_multiply (
    .a       (operand_a[14:0]),
    .b       (operand_b[14:0]),
    .c       (operand_c[14:0]),
    .product (product),
    .addend  (addend),
    .sticky  (addend_sticky),
    .frame   (frame)
  );

  always_ff @(posedge multiply_clk) begin
    multiply_bypass <= special_bypass;
    multiply_special <= special_result;
    multiply_product <= product;
    multiply_product_sign <= operand_a[15] ^ operand_b[15];
    multiply_addend <= addend;
    multiply_addend_sign <= operand_c[15];
    multiply_sticky <= addend_sticky;
    multiply_frame <= frame;
  end

  // add
  eu_lane_add u_add (
    .product      (multiply_product),
    .product_sign (multiply_product_sign),
    .addend       (multiply_addend),
    .addend_sign  (multiply_addend_sign),
    .sticky       (multiply_sticky),
    .magnitude    (magnitude),
    .sign         (sign)
  );

  always_ff @(posedge add_clk) begin
    add_bypass <= multiply_bypass;
    add_special <= multiply_special;
    add_magnitude <= magnitude;
    add_sign <= sign;
    add_sticky <= multiply_sticky;
    add_frame <= multiply_frame;
  end

  // normalize and round
  eu_lane_round u_round (
    .magnitude (add_magnitude),
    .sticky    (add_sticky),
    .sign      (add_sign),
    .frame     (add_frame),
    .result    (rounded)
  );

  always_ff @(posedge result_clk) begin
    out_result <= add_bypass ? add_special : rounded;
  end

endmodule
