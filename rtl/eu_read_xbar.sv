module eu_read_xbar #(
  parameter int LANES = 8,
  localparam int SLOTS = LANES / 4,
  localparam int READS = 3 * SLOTS,
  localparam int ENTRIES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [ENTRIES*READS-1:0]       entry_grant,
  input  logic [READS-1:0]               stage_grant,
  input  logic [1:0]                     allocate_pointer,
  input  logic [ENTRIES*8*READS-1:0]     entry_read_bank,
  input  logic [ENTRIES*READS*READS-1:0] entry_read_positions,
  input  logic [7:0]                     readout_grant,

  input  logic [8*64-1:0]                bank_data,

  output logic [READS*ENTRIES-1:0]       position_load,
  output logic [READS*64-1:0]            position_data,
  output logic                           readout_valid,
  output logic [63:0]                    readout_data
);

  // grants by entry
  // the staged beat's grants count for the entry that it takes
  logic [READS-1:0] granted [ENTRIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        granted[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        granted[e] <= entry_grant[READS*e +: READS] | ((allocate_pointer == 2'(e)) ? stage_grant : '0);
      end
    end
  end

  // selects
  // worked out in the cycle after the grant, from the entries' own reads, to keep them off the
  // arbiter's path
  logic [READS*ENTRIES-1:0] grant_entry;
  logic [READS*8-1:0]       grant_bank;

  always_comb begin
    grant_entry = '0;
    grant_bank = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < READS; k++) begin
        for (int p = 0; p < READS; p++) begin
          if (granted[e][k] && entry_read_positions[READS*READS*e + READS*k + p]) begin
            grant_entry[ENTRIES*p + e] = 1'b1;
            grant_bank[8*p +: 8] = grant_bank[8*p +: 8] | entry_read_bank[8*READS*e + 8*k +: 8];
          end
        end
      end
    end
  end

  // select pipeline
  logic [READS*ENTRIES-1:0] entry_stage [2];
  logic [READS*8-1:0]       bank_stage [2];
  logic [7:0]               readout_stage [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        entry_stage[i] <= '0;
        bank_stage[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        readout_stage[i] <= '0;
      end
    end else begin
      entry_stage[0] <= grant_entry;
      bank_stage[0] <= grant_bank;
      entry_stage[1] <= entry_stage[0];
      bank_stage[1] <= bank_stage[0];
      readout_stage[0] <= readout_grant;
      readout_stage[1] <= readout_stage[0];
      readout_stage[2] <= readout_stage[1];
    end
  end

  assign position_load = entry_stage[1];
  assign readout_valid = readout_stage[2] != '0;

  // crossbar
  always_comb begin
    position_data = '0;
    readout_data = '0;
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < READS; p++) begin
        position_data[64*p +: 64] = position_data[64*p +: 64] | ({64{bank_stage[1][8*p + b]}} & bank_data[64*b +: 64]);
      end
      readout_data = readout_data | ({64{readout_stage[2][b]}} & bank_data[64*b +: 64]);
    end
  end

endmodule
