module eu_collector #(
  parameter int LANES = 8,
  localparam int SLOTS = LANES / 4,
  localparam int READS = 3 * SLOTS,
  localparam int ENTRIES = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             stage_valid,
  input  logic                             stage_last,
  input  logic                             stage_pending,
  input  logic [1:0]                       stage_opcode,
  input  logic [4:0]                       stage_tag,
  input  logic [2:0]                       stage_wave,
  input  logic [4:0]                       stage_dst,
  input  logic [14:0]                      stage_sources,
  input  logic [4*SLOTS-1:0]               stage_lanes,
  input  logic [8*SLOTS-1:0]               stage_write_bank,
  input  logic [READS-1:0]                 stage_read,
  input  logic [8*READS-1:0]               stage_read_bank,
  input  logic [READS*READS-1:0]           stage_read_positions,
  input  logic [READS-1:0]                 stage_needed,
  output logic                             stage_take,

  output logic                             entry_available,
  output logic [1:0]                       allocate_pointer,
  output logic [1:0]                       dispatch_pointer,
  output logic [ENTRIES*READS-1:0]         entry_read,
  output logic [ENTRIES*8*READS-1:0]       entry_read_bank,
  output logic [ENTRIES*READS*READS-1:0]   entry_read_positions,
  output logic [ENTRIES-1:0]               entry_starving,
  output logic [ENTRIES*3-1:0]             entry_wave,
  output logic [ENTRIES*15-1:0]            entry_sources,
  input  logic [ENTRIES*READS-1:0]         entry_grant,
  input  logic [READS-1:0]                 stage_grant,

  input  logic [READS*ENTRIES-1:0]         position_load,
  input  logic [READS*64-1:0]              position_data,

  input  logic [7:0]                       merge_busy,
  input  logic [7:0]                       hold_bank,
  output logic                             dispatch,
  output logic [7:0]                       dispatch_write_banks,
  output logic [7:0]                       dispatch_merge_banks,
  output logic                             dispatch_last,
  output logic                             dispatch_pending,
  output logic [4:0]                       dispatch_tag,
  output logic [2:0]                       dispatch_wave,
  output logic [4:0]                       dispatch_dst,
  output logic [4*SLOTS-1:0]               dispatch_lanes,
  output logic [8*SLOTS-1:0]               dispatch_write_bank,

  output logic [LANES-1:0]                 lane_valid,
  output logic [1:0]                       lane_opcode,
  output logic [16*LANES-1:0]              lane_a,
  output logic [16*LANES-1:0]              lane_b,
  output logic [16*LANES-1:0]              lane_c
);

  // entry state
  logic [ENTRIES-1:0]     valid;
  logic [ENTRIES-1:0]     settling;
  logic [ENTRIES-1:0]     settle [3];
  logic [READS-1:0]       request [ENTRIES];
  logic [READS-1:0]       waiting [ENTRIES];
  logic [3:0]             age [ENTRIES];
  logic [8*READS-1:0]     read_bank [ENTRIES];
  logic [READS*READS-1:0] read_positions [ENTRIES];
  logic                   last [ENTRIES];
  logic                   pending [ENTRIES];
  logic [1:0]             opcode [ENTRIES];
  logic [4:0]             tag [ENTRIES];
  logic [2:0]             wave [ENTRIES];
  logic [4:0]             dst [ENTRIES];
  logic [14:0]            sources [ENTRIES];
  logic [4*SLOTS-1:0]     lanes [ENTRIES];
  logic [8*SLOTS-1:0]     write_bank [ENTRIES];
  logic [READS*64-1:0]    operands [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_read[READS*e +: READS] = request[e];
      entry_read_bank[8*READS*e +: 8*READS] = read_bank[e];
      entry_read_positions[READS*READS*e +: READS*READS] = read_positions[e];
      entry_starving[e] = age[e][3] && request[e] != '0;
      entry_wave[3*e +: 3] = wave[e];
      entry_sources[15*e +: 15] = sources[e];
    end
  end

  // pointers, also one-hot
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] next_free;

  // dispatch in order
  logic [7:0]         write_banks [ENTRIES];
  logic [7:0]         merge_banks [ENTRIES];
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] leaving;
  logic [ENTRIES-1:0] taking;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ready[e] = valid[e] && waiting[e] == '0 && !settling[e]
                 && ((write_banks[e] & hold_bank) == '0)
                 && ((merge_banks[e] & (merge_busy | hold_bank)) == '0);
    end
  end

  assign leaving = oldest & ready;
  assign dispatch = leaving != '0;

  always_comb begin
    dispatch_write_banks = '0;
    dispatch_merge_banks = '0;
    dispatch_last = 1'b0;
    dispatch_pending = 1'b0;
    dispatch_tag = '0;
    dispatch_wave = '0;
    dispatch_dst = '0;
    dispatch_lanes = '0;
    dispatch_write_bank = '0;
    lane_opcode = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (oldest[e]) begin
        dispatch_write_banks = dispatch_write_banks | write_banks[e];
        dispatch_merge_banks = dispatch_merge_banks | merge_banks[e];
        dispatch_last = dispatch_last | last[e];
        dispatch_pending = dispatch_pending | pending[e];
        dispatch_tag = dispatch_tag | tag[e];
        dispatch_wave = dispatch_wave | wave[e];
        dispatch_dst = dispatch_dst | dst[e];
        dispatch_lanes = dispatch_lanes | lanes[e];
        dispatch_write_bank = dispatch_write_bank | write_bank[e];
        lane_opcode = lane_opcode | opcode[e];
      end
    end
  end

  // lane operands
  logic [READS*64-1:0] oldest_operands;

  always_comb begin
    oldest_operands = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (oldest[e]) begin
        oldest_operands = oldest_operands | operands[e];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l] = dispatch && dispatch_lanes[l];
      lane_a[16*l +: 16] = oldest_operands[64*(3*(l/4)+0) + 16*(l%4) +: 16];
      lane_b[16*l +: 16] = oldest_operands[64*(3*(l/4)+1) + 16*(l%4) +: 16];
      lane_c[16*l +: 16] = oldest_operands[64*(3*(l/4)+2) + 16*(l%4) +: 16];
    end
  end

  // allocation
  // an entry that dispatches now can be taken at the same edge, and a beat without reads waits
  // the three cycles that a read takes, so that every beat keeps the same latency
  logic [7:0] stage_write_banks;
  logic [7:0] stage_merge_banks;

  always_comb begin
    stage_write_banks = '0;
    stage_merge_banks = '0;
    for (int s = 0; s < SLOTS; s++) begin
      stage_write_banks = stage_write_banks | stage_write_bank[8*s +: 8];
      if (stage_lanes[4*s +: 4] != 4'hf) begin
        stage_merge_banks = stage_merge_banks | stage_write_bank[8*s +: 8];
      end
    end
  end

  assign entry_available = (next_free & (~valid | leaving)) != '0;
  assign stage_take = stage_valid && entry_available;
  assign taking = stage_take ? next_free : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      settling <= '0;
      for (int i = 0; i < 3; i++) begin
        settle[i] <= '0;
      end
      oldest <= ENTRIES'(1);
      next_free <= ENTRIES'(1);
      allocate_pointer <= '0;
      dispatch_pointer <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        request[e] <= '0;
        waiting[e] <= '0;
        age[e] <= '0;
      end
    end else begin
      settle[0] <= '0;
      settle[1] <= settle[0];
      settle[2] <= settle[1];
      for (int e = 0; e < ENTRIES; e++) begin
        if (taking[e]) begin
          valid[e] <= 1'b1;
          request[e] <= stage_read & ~stage_grant;
          waiting[e] <= stage_needed;
          age[e] <= '0;
          settle[0][e] <= stage_needed == '0;
          settling[e] <= stage_needed == '0;
        end else begin
          if (leaving[e]) begin
            valid[e] <= 1'b0;
          end
          request[e] <= request[e] & ~entry_grant[READS*e +: READS];
          for (int p = 0; p < READS; p++) begin
            if (position_load[ENTRIES*p + e]) begin
              waiting[e][p] <= 1'b0;
            end
          end
          if (request[e] != '0 && !age[e][3]) begin
            age[e] <= age[e] + 4'd1;
          end
          if (settle[2][e]) begin
            settling[e] <= 1'b0;
          end
        end
      end
      if (dispatch) begin
        oldest <= {oldest[ENTRIES-2:0], oldest[ENTRIES-1]};
        dispatch_pointer <= dispatch_pointer + 2'd1;
      end
      if (stage_take) begin
        next_free <= {next_free[ENTRIES-2:0], next_free[ENTRIES-1]};
        allocate_pointer <= allocate_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (taking[e]) begin
        read_bank[e] <= stage_read_bank;
        read_positions[e] <= stage_read_positions;
        last[e] <= stage_last;
        pending[e] <= stage_pending;
        opcode[e] <= stage_opcode;
        tag[e] <= stage_tag;
        wave[e] <= stage_wave;
        dst[e] <= stage_dst;
        sources[e] <= stage_sources;
        lanes[e] <= stage_lanes;
        write_bank[e] <= stage_write_bank;
        write_banks[e] <= stage_write_banks;
        merge_banks[e] <= stage_merge_banks;
      end
    end
  end

  // operand registers, gated by position
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar p = 0; p < READS; p++) begin : g_position
      logic        gated_clk;
      logic [63:0] value;

      eu_clock_gate u_gate (
        .clk         (clk),
        .enable      (position_load[ENTRIES*p + e]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= position_data[64*p +: 64];
      end

      assign operands[e][64*p +: 64] = value;
    end
  end

endmodule
