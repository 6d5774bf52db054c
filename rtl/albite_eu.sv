module albite_eu #(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        iss_valid,
  output logic        iss_ready,
  input  logic [63:0] iss_data,

  output logic        cmp_valid,
  output logic [4:0]  cmp_tag,
  output logic [2:0]  cmp_wave,
  output logic [4:0]  cmp_dst,

  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [2:0]  fill_wave,
  input  logic [4:0]  fill_reg,
  input  logic [2:0]  fill_quad,
  input  logic [63:0] fill_data,

  input  logic        rdo_req_valid,
  output logic        rdo_req_ready,
  input  logic [2:0]  rdo_req_wave,
  input  logic [4:0]  rdo_req_reg,
  input  logic [2:0]  rdo_req_quad,
  output logic        rdo_valid,
  input  logic        rdo_ready,
  output logic [63:0] rdo_data,

  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
