module eu_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        grant_valid,
  input  logic        grant_write,
  input  logic [7:0]  grant_address,
  input  logic        fill_select,
  input  logic [63:0] fill_data,

  input  logic        reserved_valid,
  input  logic        reserved_write,
  input  logic [7:0]  reserved_address,
  input  logic [63:0] result_data,
  input  logic [3:0]  result_keep,

  output logic [63:0] read_data
);

  // request register beside the macro
  logic       request_valid;
  logic       request_write;
  logic       request_capture;
  logic [7:0] request_address;
  logic       capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_capture <= 1'b0;
      capture <= 1'b0;
    end else begin
      request_valid <= grant_valid || reserved_valid;
      request_write <= (grant_valid && grant_write) || (reserved_valid && reserved_write);
      request_capture <= grant_valid && !grant_write;
      capture <= request_valid && request_capture;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= reserved_valid ? reserved_address : grant_address;
  end

  // macro
  // The macro is clocked only in the cycles where it reads or writes. The
  // request register is launched a whole cycle ahead of the edge that it
  // gates, so it serves as the gate's enable.
  logic [63:0] write_data;
  logic [63:0] macro_data;
  logic        macro_clk;

  eu_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  eu_sram u_sram (
    .clk        (macro_clk),
    .enable     (request_valid),
    .write      (request_write),
    .address    (request_address),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  // write data
  // a result takes its disabled lanes straight from the macro, which read the old row in the
  // cycle before, and the register also loads whenever a fill for this bank waits, because only
  // the request register decides whether the macro writes
  logic        write_gated_clk;
  logic [63:0] merged;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      merged[16*i +: 16] = result_keep[i] ? macro_data[16*i +: 16] : result_data[16*i +: 16];
    end
  end

  eu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (reserved_write || fill_select),
    .test_enable (scan_en),
    .gated_clk   (write_gated_clk)
  );

  always_ff @(posedge write_gated_clk) begin
    write_data <= reserved_write ? merged : fill_data;
  end

  // read-data register
  // clocked only after a read whose data is wanted, because the macro's output is undefined
  // after any cycle without a read
  logic read_gated_clk;

  eu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    read_data <= macro_data;
  end

  // stale read data
  // Behind the gated clock the macro holds its last row after a cycle
  // without a read, where the model's output would go unknown, so a use of
  // stale data no longer shows in the results. Either use must follow a read.
  assert property (@(posedge clk) disable iff (!rst_n) capture |-> $past(request_valid && !request_write))
    else $error("bank read-data register loads without a read in the cycle before");

  assert property (@(posedge clk) disable iff (!rst_n) (reserved_write && |result_keep) |-> $past(request_valid && !request_write))
    else $error("merge takes old lanes without a read in the cycle before");

endmodule
