module albite_eu_lanes4 (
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

  albite_eu #(
    .LANES (4)
  ) u_eu (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .iss_valid     (iss_valid),
    .iss_ready     (iss_ready),
    .iss_data      (iss_data),
    .cmp_valid     (cmp_valid),
    .cmp_tag       (cmp_tag),
    .cmp_wave      (cmp_wave),
    .cmp_dst       (cmp_dst),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_wave     (fill_wave),
    .fill_reg      (fill_reg),
    .fill_quad     (fill_quad),
    .fill_data     (fill_data),
    .rdo_req_valid (rdo_req_valid),
    .rdo_req_ready (rdo_req_ready),
    .rdo_req_wave  (rdo_req_wave),
    .rdo_req_reg   (rdo_req_reg),
    .rdo_req_quad  (rdo_req_quad),
    .rdo_valid     (rdo_valid),
    .rdo_ready     (rdo_ready),
    .rdo_data      (rdo_data),
    .csr_req       (csr_req),
    .csr_ack       (csr_ack),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
