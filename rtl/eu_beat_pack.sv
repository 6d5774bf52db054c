module eu_beat_pack #(
  parameter int LANES = 8,
  localparam int SLOTS = LANES / 4,
  localparam int READS = 3 * SLOTS,
  localparam int BEATS = 8 / SLOTS
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     skip_enable,
  input  logic                     pack_enable,

  input  logic                     head_valid,
  input  logic                     head_clear,
  input  logic [31:0]              head_mask,
  input  logic [4:0]               head_tag,
  input  logic [2:0]               head_wave,
  input  logic [4:0]               head_dst,
  input  logic [4:0]               head_src0,
  input  logic [4:0]               head_src1,
  input  logic [4:0]               head_src2,
  input  logic [1:0]               head_opcode,
  output logic                     pop,

  output logic                     set_valid,
  output logic [7:0]               set_row,

  input  logic                     stage_take,
  output logic                     stage_valid,
  output logic                     stage_last,
  output logic                     stage_pending,
  output logic [1:0]               stage_opcode,
  output logic [4:0]               stage_tag,
  output logic [2:0]               stage_wave,
  output logic [4:0]               stage_dst,
  output logic [14:0]              stage_sources,
  output logic [4*SLOTS-1:0]       stage_lanes,
  output logic [8*SLOTS-1:0]       stage_write_bank,
  output logic [READS-1:0]         stage_read,
  output logic [8*READS-1:0]       stage_read_bank,
  output logic [READS*READS-1:0]   stage_read_positions,
  output logic [READS-1:0]         stage_needed,

  output logic                     beat_issued,
  output logic [3:0]               beats_skipped,
  output logic                     beat_stalled
);

  function automatic logic [7:0] rotate(input logic [7:0] onehot, input logic [2:0] amount);
    logic [15:0] doubled;
    doubled = {onehot, onehot} << amount;
    return doubled[15:8];
  endfunction

  // running instruction
  logic        current_valid;
  logic [1:0]  current_opcode;
  logic [4:0]  current_tag;
  logic [2:0]  current_wave;
  logic [4:0]  current_dst;
  logic [14:0] current_sources;
  logic [31:0] current_mask;
  logic [7:0]  current_remaining;
  logic        current_pack;
  logic        current_skip;
  logic [3:0]  current_issued;

  // source of the next beat
  logic [1:0]  source_opcode;
  logic [4:0]  source_tag;
  logic [2:0]  source_wave;
  logic [4:0]  source_dst;
  logic [14:0] source_sources;
  logic [31:0] source_mask;
  logic [7:0]  source_remaining;
  logic        source_pack;
  logic        source_skip;
  logic [3:0]  source_issued;
  logic [7:0]  head_live;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      head_live[q] = |head_mask[4*q +: 4];
    end
  end

  always_comb begin
    if (current_valid) begin
      source_opcode = current_opcode;
      source_tag = current_tag;
      source_wave = current_wave;
      source_dst = current_dst;
      source_sources = current_sources;
      source_mask = current_mask;
      source_remaining = current_remaining;
      source_pack = current_pack;
      source_skip = current_skip;
      source_issued = current_issued;
    end else begin
      source_opcode = head_opcode;
      source_tag = head_tag;
      source_wave = head_wave;
      source_dst = head_dst;
      source_sources = {head_src2, head_src1, head_src0};
      source_mask = head_mask;
      source_remaining = skip_enable ? head_live : 8'hff;
      source_pack = skip_enable & pack_enable;
      source_skip = skip_enable;
      source_issued = 4'd0;
    end
  end

  // quads of the beat
  logic [7:0] packed_quads [SLOTS];
  logic [7:0] fixed_quads [SLOTS];
  logic [7:0] slot_quads [SLOTS];
  logic [BEATS-1:0] group_any;
  logic [BEATS-1:0] group_lowest;
  logic [7:0] taken;
  logic [7:0] remaining_next;
  logic last;

  always_comb begin
    logic [7:0] rest;
    rest = source_remaining;
    for (int s = 0; s < SLOTS; s++) begin
      packed_quads[s] = rest & (~rest + 8'd1);
      rest = rest & ~packed_quads[s];
    end
  end

  always_comb begin
    for (int g = 0; g < BEATS; g++) begin
      group_any[g] = |source_remaining[SLOTS*g +: SLOTS];
    end
    group_lowest = group_any & (~group_any + 1'b1);
    for (int s = 0; s < SLOTS; s++) begin
      fixed_quads[s] = '0;
      for (int g = 0; g < BEATS; g++) begin
        fixed_quads[s][SLOTS*g + s] = group_lowest[g];
      end
    end
  end

  always_comb begin
    taken = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_quads[s] = source_pack ? packed_quads[s] : fixed_quads[s];
      taken = taken | slot_quads[s];
    end
    remaining_next = source_remaining & ~taken;
    last = remaining_next == 8'd0;
  end

  // lanes, banks and reads of each slot
  logic [4*SLOTS-1:0]     beat_lanes;
  logic [SLOTS-1:0]       beat_live;
  logic [8*SLOTS-1:0]     beat_write_bank;
  logic [READS-1:0]       beat_read;
  logic [8*READS-1:0]     beat_read_bank;
  logic [READS*READS-1:0] beat_read_positions;
  logic [READS-1:0]       beat_needed;
  logic                   reads_src2;
  logic [1:0]             owner [3];
  logic [4:0]             source [3];

  assign reads_src2 = source_opcode == 2'd0;
  assign source[0] = source_sources[4:0];
  assign source[1] = source_sources[9:5];
  assign source[2] = source_sources[14:10];

  // repeated sources read once
  always_comb begin
    owner[0] = 2'd0;
    owner[1] = (source[1] == source[0]) ? 2'd0 : 2'd1;
    if (source[2] == source[0]) begin
      owner[2] = 2'd0;
    end else if (source[2] == source[1]) begin
      owner[2] = 2'd1;
    end else begin
      owner[2] = 2'd2;
    end
  end

  always_comb begin
    beat_read = '0;
    beat_read_positions = '0;
    beat_needed = '0;
    for (int s = 0; s < SLOTS; s++) begin
      beat_lanes[4*s +: 4] = '0;
      for (int q = 0; q < 8; q++) begin
        if (slot_quads[s][q]) begin
          beat_lanes[4*s +: 4] = source_mask[4*q +: 4];
        end
      end
      beat_live[s] = |beat_lanes[4*s +: 4];
      beat_write_bank[8*s +: 8] = beat_live[s] ? rotate(slot_quads[s], source_dst[2:0]) : 8'd0;
      for (int j = 0; j < 3; j++) begin
        beat_read_bank[8*(3*s+j) +: 8] = rotate(slot_quads[s], source[j][2:0]);
        beat_needed[3*s+j] = beat_live[s] && (j < 2 || reads_src2);
        if (beat_needed[3*s+j]) begin
          beat_read[3*s + 32'(owner[j])] = 1'b1;
          beat_read_positions[READS*(3*s + 32'(owner[j])) + 3*s+j] = 1'b1;
        end
      end
    end
  end

  // beat counters
  logic       issued_beat;
  logic [3:0] issued_total;

  assign issued_beat = !source_skip || (beat_live != '0);
  assign issued_total = source_issued + {3'd0, issued_beat};

  // handshake
  // pop and produce come late in the cycle, so they set only the valid bits, and the data
  // registers load whenever they may
  logic       stage_free;
  logic       produce;
  logic       finished;
  logic [3:0] finished_issued;

  assign stage_free = !stage_valid || stage_take;
  assign produce = stage_free && (current_valid || (head_valid && head_clear));
  assign pop = stage_free && !current_valid && head_valid && head_clear;
  assign set_valid = pop && (head_mask != 32'd0);
  assign set_row = {head_wave, head_dst};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      stage_valid <= 1'b0;
      beat_issued <= 1'b0;
      finished <= 1'b0;
      beats_skipped <= '0;
      beat_stalled <= 1'b0;
    end else begin
      if (produce) begin
        current_valid <= !last;
      end
      if (stage_free) begin
        stage_valid <= produce;
      end
      beat_issued <= produce && issued_beat;
      finished <= produce && last;
      beats_skipped <= finished ? 4'(BEATS) - finished_issued : 4'd0;
      beat_stalled <= stage_valid && !stage_take;
    end
  end

  always_ff @(posedge clk) begin
    finished_issued <= issued_total;
  end

  always_ff @(posedge clk) begin
    if (stage_free && !current_valid) begin
      current_opcode <= head_opcode;
      current_tag <= head_tag;
      current_wave <= head_wave;
      current_dst <= head_dst;
      current_sources <= {head_src2, head_src1, head_src0};
      current_mask <= head_mask;
      current_pack <= skip_enable & pack_enable;
      current_skip <= skip_enable;
    end
    if (stage_free) begin
      current_remaining <= remaining_next;
      current_issued <= issued_total;
    end
  end

  // staging register
  always_ff @(posedge clk) begin
    if (stage_free) begin
      stage_last <= last;
      stage_pending <= source_mask != 32'd0;
      stage_opcode <= source_opcode;
      stage_tag <= source_tag;
      stage_wave <= source_wave;
      stage_dst <= source_dst;
      stage_sources <= source_sources;
      stage_lanes <= beat_lanes;
      stage_write_bank <= beat_write_bank;
      stage_read <= beat_read;
      stage_read_bank <= beat_read_bank;
      stage_read_positions <= beat_read_positions;
      stage_needed <= beat_needed;
    end
  end

endmodule
