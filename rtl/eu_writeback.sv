module eu_writeback #(
  parameter int LANES = 8,
  localparam int SLOTS = LANES / 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 dispatch,
  input  logic                 dispatch_last,
  input  logic                 dispatch_pending,
  input  logic [4:0]           dispatch_tag,
  input  logic [2:0]           dispatch_wave,
  input  logic [4:0]           dispatch_dst,
  input  logic [4*SLOTS-1:0]   dispatch_lanes,
  input  logic [8*SLOTS-1:0]   dispatch_write_bank,

  input  logic [16*LANES-1:0]  lane_result,

  output logic [7:0]           reserved_valid,
  output logic [7:0]           reserved_write,
  output logic [63:0]          reserved_address,
  output logic [8*64-1:0]      result_data,
  output logic [8*4-1:0]       result_keep,

  output logic                 clear_valid,
  output logic [7:0]           clear_row,

  output logic                 cmp_valid,
  output logic [4:0]           cmp_tag,
  output logic [2:0]           cmp_wave,
  output logic [4:0]           cmp_dst
);

  // beat pipeline from dispatch (edge 3) to the write (edge 8)
  localparam int FIRST = 3;
  localparam int FINAL = 7;

  logic                 valid [FIRST:FINAL];
  logic                 last [FIRST:FINAL];
  logic                 pending [FIRST:FINAL];
  logic [4:0]           tag [FIRST:FINAL];
  logic [2:0]           wave [FIRST:FINAL];
  logic [4:0]           dst [FIRST:FINAL];
  logic [4*SLOTS-1:0]   lanes [FIRST:FINAL];
  logic [8*SLOTS-1:0]   write_bank [FIRST:FINAL];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = FIRST; i <= FINAL; i++) begin
        valid[i] <= 1'b0;
      end
    end else begin
      valid[FIRST] <= dispatch;
      for (int i = FIRST + 1; i <= FINAL; i++) begin
        valid[i] <= valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    last[FIRST] <= dispatch_last;
    pending[FIRST] <= dispatch_pending;
    tag[FIRST] <= dispatch_tag;
    wave[FIRST] <= dispatch_wave;
    dst[FIRST] <= dispatch_dst;
    lanes[FIRST] <= dispatch_lanes;
    write_bank[FIRST] <= dispatch_write_bank;
    for (int i = FIRST + 1; i <= FINAL; i++) begin
      last[i] <= last[i-1];
      pending[i] <= pending[i-1];
      tag[i] <= tag[i-1];
      wave[i] <= wave[i-1];
      dst[i] <= dst[i-1];
      lanes[i] <= lanes[i-1];
      write_bank[i] <= write_bank[i-1];
    end
  end

  // merge reads and writes
  logic [7:0] merge_banks;
  logic [7:0] write_banks;

  always_comb begin
    merge_banks = '0;
    write_banks = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (valid[4] && lanes[4][4*s +: 4] != 4'hf) begin
        merge_banks = merge_banks | write_bank[4][8*s +: 8];
      end
      if (valid[6]) begin
        write_banks = write_banks | write_bank[6][8*s +: 8];
      end
    end
  end

  assign reserved_valid = merge_banks | write_banks;
  assign reserved_write = write_banks;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      reserved_address[8*b +: 8] = write_banks[b] ? {wave[6], dst[6]} : {wave[4], dst[4]};
    end
  end

  // result bus
  always_comb begin
    result_data = '0;
    result_keep = '0;
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write_bank[6][8*s + b]) begin
          result_data[64*b +: 64] = result_data[64*b +: 64] | lane_result[64*s +: 64];
          result_keep[4*b +: 4] = result_keep[4*b +: 4] | ~lanes[6][4*s +: 4];
        end
      end
    end
  end

  // completion
  assign clear_valid = valid[FINAL] && last[FINAL] && pending[FINAL];
  assign clear_row = {wave[FINAL], dst[FINAL]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= valid[FINAL] && last[FINAL];
    end
  end

  always_ff @(posedge clk) begin
    if (valid[FINAL] && last[FINAL]) begin
      cmp_tag <= tag[FINAL];
      cmp_wave <= wave[FINAL];
      cmp_dst <= dst[FINAL];
    end
  end

endmodule
