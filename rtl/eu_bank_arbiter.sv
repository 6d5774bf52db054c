module eu_bank_arbiter #(
  parameter int LANES = 8,
  localparam int SLOTS = LANES / 4,
  localparam int READS = 3 * SLOTS,
  localparam int ENTRIES = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [1:0]                       dispatch_pointer,
  input  logic [ENTRIES*READS-1:0]         entry_read,
  input  logic [ENTRIES*8*READS-1:0]       entry_read_bank,
  input  logic [ENTRIES*READS*READS-1:0]   entry_read_positions,
  input  logic [ENTRIES-1:0]               entry_starving,
  input  logic [ENTRIES*3-1:0]             entry_wave,
  input  logic [ENTRIES*15-1:0]            entry_sources,
  output logic [ENTRIES*READS-1:0]         entry_grant,

  input  logic                             stage_valid,
  input  logic                             entry_available,
  input  logic [READS-1:0]                 stage_read,
  input  logic [8*READS-1:0]               stage_read_bank,
  input  logic [READS*READS-1:0]           stage_read_positions,
  input  logic [2:0]                       stage_wave,
  input  logic [14:0]                      stage_sources,
  output logic [READS-1:0]                 stage_grant,

  input  logic                             fill_request,
  input  logic                             fill_starving,
  input  logic [7:0]                       fill_bank,
  input  logic [7:0]                       fill_address,
  output logic                             fill_grant,

  input  logic                             readout_request,
  input  logic                             readout_starving,
  input  logic [7:0]                       readout_bank,
  input  logic [7:0]                       readout_address,
  output logic                             readout_grant,

  input  logic                             dispatch,
  input  logic [7:0]                       dispatch_write_banks,
  input  logic [7:0]                       dispatch_merge_banks,
  output logic [7:0]                       merge_busy,
  output logic [7:0]                       hold_bank,

  output logic [7:0]                       bank_valid,
  output logic [7:0]                       bank_write,
  output logic [63:0]                      bank_address
);

  localparam int REQUESTERS = ENTRIES + 1;
  localparam int STAGE = ENTRIES;

  // reservation table
  // slot i holds the banks that the write-back takes at the SRAM edge i + 2 cycles ahead, and since
  // a write is reserved further ahead than anything else, a dispatch checks only its merge slots
  logic [7:0] reservation [4];
  logic [7:0] reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        reservation[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        reservation[i] <= reservation[i+1];
      end
      reservation[3] <= dispatch ? dispatch_write_banks : '0;
      if (dispatch) begin
        reservation[1] <= reservation[2] | dispatch_merge_banks;
      end
    end
  end

  assign reserved = reservation[0];
  assign merge_busy = reservation[2];

  // requesters, staged beat last
  logic [READS-1:0]   request [REQUESTERS];
  logic [7:0]         bank [REQUESTERS][READS];
  logic [READS-1:0]   positions [REQUESTERS][READS];
  logic [2:0]         wave [REQUESTERS];
  logic [14:0]        sources [REQUESTERS];
  logic [REQUESTERS-1:0] older [REQUESTERS];

  always_comb begin
    for (int r = 0; r < ENTRIES; r++) begin
      request[r] = entry_read[READS*r +: READS];
      wave[r] = entry_wave[3*r +: 3];
      sources[r] = entry_sources[15*r +: 15];
      for (int k = 0; k < READS; k++) begin
        bank[r][k] = entry_read_bank[8*READS*r + 8*k +: 8];
        positions[r][k] = entry_read_positions[READS*READS*r + READS*k +: READS];
      end
    end
    request[STAGE] = stage_valid ? stage_read : '0;
    wave[STAGE] = stage_wave;
    sources[STAGE] = stage_sources;
    for (int k = 0; k < READS; k++) begin
      bank[STAGE][k] = stage_read_bank[8*k +: 8];
      positions[STAGE][k] = stage_read_positions[READS*k +: READS];
    end
  end

  // age order
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      older[r] = '0;
      for (int o = 0; o < ENTRIES; o++) begin
        if (r == STAGE) begin
          older[r][o] = 1'b1;
        end else begin
          older[r][o] = 2'(o - dispatch_pointer) < 2'(r - dispatch_pointer);
        end
      end
    end
  end

  // banks and positions asked for
  logic [7:0]       bank_request [REQUESTERS];
  logic [READS-1:0] position_request [REQUESTERS];

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      bank_request[r] = '0;
      position_request[r] = '0;
      for (int k = 0; k < READS; k++) begin
        if (request[r][k]) begin
          bank_request[r] = bank_request[r] | bank[r][k];
          position_request[r] = position_request[r] | positions[r][k];
        end
      end
    end
  end

  // leading reads
  // a read may lead its bank when no older requester asks for its crossbar position, and the
  // lowest such read of a requester does
  logic [READS-1:0] open [REQUESTERS];
  logic [READS-1:0] lead [REQUESTERS];

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      logic [READS-1:0] blocked_position;
      blocked_position = '0;
      for (int o = 0; o < ENTRIES; o++) begin
        if (older[r][o]) begin
          blocked_position = blocked_position | position_request[o];
        end
      end
      for (int k = 0; k < READS; k++) begin
        open[r][k] = request[r][k] && ((positions[r][k] & blocked_position) == '0);
      end
      for (int k = 0; k < READS; k++) begin
        lead[r][k] = open[r][k];
        for (int i = 0; i < k; i++) begin
          if (open[r][i] && (bank[r][i] & bank[r][k]) != '0) begin
            lead[r][k] = 1'b0;
          end
        end
      end
    end
  end

  // starving operand reads
  // their banks are taken from the previous cycle, which keeps them off the grant path and
  // delays their priority over fills by one cycle
  logic [7:0] any_operand;
  logic [7:0] waited_operand;
  logic [7:0] starving_operand;

  always_comb begin
    any_operand = '0;
    waited_operand = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      any_operand = any_operand | bank_request[r];
    end
    for (int r = 0; r < ENTRIES; r++) begin
      if (entry_starving[r]) begin
        waited_operand = waited_operand | bank_request[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starving_operand <= '0;
    end else begin
      starving_operand <= waited_operand;
    end
  end

  // bank owners
  // a fill or read-out that has waited eight cycles still asks, because its queue head can only
  // leave by a grant and its blocks and credits can only be freed meanwhile, so the waiting flags
  // alone stand for it here and keep its request off these paths
  logic [7:0] fill_owner;
  logic [7:0] readout_owner;
  logic [7:0] fill_waited;
  logic [7:0] readout_waited;
  logic [7:0] operand_free;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      fill_waited[b] = fill_starving && fill_bank[b];
      readout_waited[b] = readout_starving && readout_bank[b] && !fill_waited[b];
      hold_bank[b] = fill_waited[b] || (readout_starving && readout_bank[b]);
      fill_owner[b] = fill_request && fill_bank[b] && !reserved[b]
                      && (fill_starving || !(readout_waited[b] || starving_operand[b]));
      readout_owner[b] = readout_request && readout_bank[b] && !reserved[b]
                         && (readout_waited[b] || !(fill_owner[b] || readout_starving || any_operand[b]));
      operand_free[b] = !reserved[b] && !fill_owner[b] && !readout_waited[b];
    end
  end

  assign fill_grant = fill_owner != '0;
  assign readout_grant = readout_owner != '0;

  // operand grants, oldest first
  logic [READS-1:0] candidate [REQUESTERS];
  logic [7:0]       claim [REQUESTERS];
  logic [7:0]       win [REQUESTERS];
  logic [READS-1:0] grant [REQUESTERS];

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      claim[r] = '0;
      for (int k = 0; k < READS; k++) begin
        candidate[r][k] = lead[r][k] && ((bank[r][k] & operand_free) != '0) && (r != STAGE || entry_available);
        if (candidate[r][k]) begin
          claim[r] = claim[r] | bank[r][k];
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      logic [7:0] blocked_bank;
      blocked_bank = '0;
      for (int o = 0; o < ENTRIES; o++) begin
        if (older[r][o]) begin
          blocked_bank = blocked_bank | claim[o];
        end
      end
      win[r] = claim[r] & ~blocked_bank;
      for (int k = 0; k < READS; k++) begin
        grant[r][k] = candidate[r][k] && ((bank[r][k] & win[r]) != '0);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < ENTRIES; r++) begin
      entry_grant[READS*r +: READS] = grant[r];
    end
    stage_grant = grant[STAGE];
  end

  // rows, apart from the grants
  logic [7:0] row [REQUESTERS][8];

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int b = 0; b < 8; b++) begin
        row[r][b] = '0;
        for (int k = 0; k < READS; k++) begin
          if (lead[r][k] && bank[r][k][b]) begin
            row[r][b] = row[r][b] | {wave[r], sources[r][5*(k%3) +: 5]};
          end
        end
      end
    end
  end

  // bank requests
  always_comb begin
    bank_valid = fill_owner | readout_owner;
    bank_write = fill_owner;
    for (int b = 0; b < 8; b++) begin
      bank_address[8*b +: 8] = ({8{fill_owner[b]}} & fill_address) | ({8{readout_owner[b]}} & readout_address);
      for (int r = 0; r < REQUESTERS; r++) begin
        if (win[r][b]) begin
          bank_valid[b] = 1'b1;
          bank_address[8*b +: 8] = bank_address[8*b +: 8] | row[r][b];
        end
      end
    end
  end

endmodule
