module eu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // assertion is synchronized as well as release, so every functional flop
  // enters reset at the same edge and no half-reset request reaches a bank
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  // scan takes the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule
