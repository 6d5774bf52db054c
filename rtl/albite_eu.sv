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

  localparam int SLOTS = LANES / 4;
  localparam int READS = 3 * SLOTS;
  localparam int ENTRIES = 4;

  // reset synchronizers
  logic core_reset_n;
  logic cfg_reset_n;

  eu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  eu_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_reset_n)
  );

  // register port
  logic       skip_enable;
  logic       pack_enable;
  logic       beat_issued;
  logic [3:0] beats_skipped;
  logic       beat_stalled;

  eu_csr u_csr (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_reset_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .skip_enable   (skip_enable),
    .pack_enable   (pack_enable),
    .beat_issued   (beat_issued),
    .beats_skipped (beats_skipped),
    .beat_stalled  (beat_stalled)
  );

  // issue queue and scoreboard
  logic        issue_ready;
  logic        pop;
  logic        head_valid;
  logic        head_clear;
  logic [31:0] head_mask;
  logic [4:0]  head_tag;
  logic [2:0]  head_wave;
  logic [4:0]  head_dst;
  logic [4:0]  head_src0;
  logic [4:0]  head_src1;
  logic [4:0]  head_src2;
  logic [1:0]  head_opcode;
  logic [31:0] lookup_rows;
  logic [3:0]  lookup_pending;
  logic        set_valid;
  logic [7:0]  set_row;
  logic        clear_valid;
  logic [7:0]  clear_row;
  logic [1:0]  fill_entry_valid;
  logic [21:0] fill_entry_row;
  logic [1:0]  readout_entry_valid;
  logic [21:0] readout_entry_row;

  eu_issue u_issue (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .iss_valid      (iss_valid),
    .iss_data       (iss_data),
    .ready          (issue_ready),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_clear     (head_clear),
    .head_mask      (head_mask),
    .head_tag       (head_tag),
    .head_wave      (head_wave),
    .head_dst       (head_dst),
    .head_src0      (head_src0),
    .head_src1      (head_src1),
    .head_src2      (head_src2),
    .head_opcode    (head_opcode),
    .lookup_rows    (lookup_rows),
    .lookup_pending (lookup_pending),
    .fill_valid     (fill_entry_valid),
    .fill_rows      ({fill_entry_row[21:14], fill_entry_row[10:3]}),
    .readout_valid  (readout_entry_valid),
    .readout_rows   ({readout_entry_row[21:14], readout_entry_row[10:3]})
  );

  eu_scoreboard u_scoreboard (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .set_valid      (set_valid),
    .set_row        (set_row),
    .clear_valid    (clear_valid),
    .clear_row      (clear_row),
    .lookup_rows    (lookup_rows),
    .lookup_pending (lookup_pending)
  );

  // beat selection
  logic                   stage_take;
  logic                   stage_valid;
  logic                   stage_last;
  logic                   stage_pending;
  logic [1:0]             stage_opcode;
  logic [4:0]             stage_tag;
  logic [2:0]             stage_wave;
  logic [4:0]             stage_dst;
  logic [14:0]            stage_sources;
  logic [4*SLOTS-1:0]     stage_lanes;
  logic [8*SLOTS-1:0]     stage_write_bank;
  logic [READS-1:0]       stage_read;
  logic [8*READS-1:0]     stage_read_bank;
  logic [READS*READS-1:0] stage_read_positions;
  logic [READS-1:0]       stage_needed;

  eu_beat_pack #(
    .LANES (LANES)
  ) u_beat_pack (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .skip_enable          (skip_enable),
    .pack_enable          (pack_enable),
    .head_valid           (head_valid),
    .head_clear           (head_clear),
    .head_mask            (head_mask),
    .head_tag             (head_tag),
    .head_wave            (head_wave),
    .head_dst             (head_dst),
    .head_src0            (head_src0),
    .head_src1            (head_src1),
    .head_src2            (head_src2),
    .head_opcode          (head_opcode),
    .pop                  (pop),
    .set_valid            (set_valid),
    .set_row              (set_row),
    .stage_take           (stage_take),
    .stage_valid          (stage_valid),
    .stage_last           (stage_last),
    .stage_pending        (stage_pending),
    .stage_opcode         (stage_opcode),
    .stage_tag            (stage_tag),
    .stage_wave           (stage_wave),
    .stage_dst            (stage_dst),
    .stage_sources        (stage_sources),
    .stage_lanes          (stage_lanes),
    .stage_write_bank     (stage_write_bank),
    .stage_read           (stage_read),
    .stage_read_bank      (stage_read_bank),
    .stage_read_positions (stage_read_positions),
    .stage_needed         (stage_needed),
    .beat_issued          (beat_issued),
    .beats_skipped        (beats_skipped),
    .beat_stalled         (beat_stalled)
  );

  // operand collector
  logic                           entry_available;
  logic [1:0]                     allocate_pointer;
  logic [1:0]                     dispatch_pointer;
  logic [ENTRIES*READS-1:0]       entry_read;
  logic [ENTRIES*8*READS-1:0]     entry_read_bank;
  logic [ENTRIES*READS*READS-1:0] entry_read_positions;
  logic [ENTRIES-1:0]             entry_starving;
  logic [ENTRIES*3-1:0]           entry_wave;
  logic [ENTRIES*15-1:0]          entry_sources;
  logic [ENTRIES*READS-1:0]       entry_grant;
  logic [READS-1:0]               stage_grant;
  logic [READS*ENTRIES-1:0]       position_load;
  logic [READS*64-1:0]            position_data;
  logic [7:0]                     merge_busy;
  logic [7:0]                     hold_bank;
  logic                           dispatch;
  logic [7:0]                     dispatch_write_banks;
  logic [7:0]                     dispatch_merge_banks;
  logic                           dispatch_last;
  logic                           dispatch_pending;
  logic [4:0]                     dispatch_tag;
  logic [2:0]                     dispatch_wave;
  logic [4:0]                     dispatch_dst;
  logic [4*SLOTS-1:0]             dispatch_lanes;
  logic [8*SLOTS-1:0]             dispatch_write_bank;
  logic [LANES-1:0]               lane_valid;
  logic [1:0]                     lane_opcode;
  logic [16*LANES-1:0]            lane_a;
  logic [16*LANES-1:0]            lane_b;
  logic [16*LANES-1:0]            lane_c;

  eu_collector #(
    .LANES (LANES)
  ) u_collector (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .stage_valid          (stage_valid),
    .stage_last           (stage_last),
    .stage_pending        (stage_pending),
    .stage_opcode         (stage_opcode),
    .stage_tag            (stage_tag),
    .stage_wave           (stage_wave),
    .stage_dst            (stage_dst),
    .stage_sources        (stage_sources),
    .stage_lanes          (stage_lanes),
    .stage_write_bank     (stage_write_bank),
    .stage_read           (stage_read),
    .stage_read_bank      (stage_read_bank),
    .stage_read_positions (stage_read_positions),
    .stage_needed         (stage_needed),
    .stage_take           (stage_take),
    .entry_available      (entry_available),
    .allocate_pointer     (allocate_pointer),
    .dispatch_pointer     (dispatch_pointer),
    .entry_read           (entry_read),
    .entry_read_bank      (entry_read_bank),
    .entry_read_positions (entry_read_positions),
    .entry_starving       (entry_starving),
    .entry_wave           (entry_wave),
    .entry_sources        (entry_sources),
    .entry_grant          (entry_grant),
    .stage_grant          (stage_grant),
    .position_load        (position_load),
    .position_data        (position_data),
    .merge_busy           (merge_busy),
    .hold_bank            (hold_bank),
    .dispatch             (dispatch),
    .dispatch_write_banks (dispatch_write_banks),
    .dispatch_merge_banks (dispatch_merge_banks),
    .dispatch_last        (dispatch_last),
    .dispatch_pending     (dispatch_pending),
    .dispatch_tag         (dispatch_tag),
    .dispatch_wave        (dispatch_wave),
    .dispatch_dst         (dispatch_dst),
    .dispatch_lanes       (dispatch_lanes),
    .dispatch_write_bank  (dispatch_write_bank),
    .lane_valid           (lane_valid),
    .lane_opcode          (lane_opcode),
    .lane_a               (lane_a),
    .lane_b               (lane_b),
    .lane_c               (lane_c)
  );

  // fill and read-out
  logic        fill_ready_register;
  logic        fill_request;
  logic        fill_starving;
  logic [7:0]  fill_bank;
  logic [7:0]  fill_address;
  logic [63:0] fill_head_data;
  logic        fill_grant;
  logic        fill_head_slot;
  logic        readout_ready_register;
  logic        readout_request;
  logic        readout_starving;
  logic [7:0]  readout_bank;
  logic [7:0]  readout_address;
  logic        readout_grant;
  logic        readout_head_slot;
  logic        readout_accept;
  logic        readout_accept_slot;
  logic [10:0] readout_accept_row;
  logic        readout_data_valid;
  logic [63:0] readout_data;
  logic        readout_out_valid;

  eu_fill u_fill (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .fill_valid          (fill_valid),
    .fill_wave           (fill_wave),
    .fill_reg            (fill_reg),
    .fill_quad           (fill_quad),
    .fill_data           (fill_data),
    .ready               (fill_ready_register),
    .readout_entry_valid (readout_entry_valid),
    .readout_entry_row   (readout_entry_row),
    .readout_accept      (readout_accept),
    .readout_accept_slot (readout_accept_slot),
    .readout_accept_row  (readout_accept_row),
    .readout_grant       (readout_grant),
    .readout_head_slot   (readout_head_slot),
    .request             (fill_request),
    .starving            (fill_starving),
    .bank                (fill_bank),
    .address             (fill_address),
    .data                (fill_head_data),
    .grant               (fill_grant),
    .entry_valid         (fill_entry_valid),
    .entry_row           (fill_entry_row),
    .head_slot           (fill_head_slot)
  );

  eu_readout u_readout (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .request_valid    (rdo_req_valid),
    .request_wave     (rdo_req_wave),
    .request_reg      (rdo_req_reg),
    .request_quad     (rdo_req_quad),
    .ready            (readout_ready_register),
    .fill_entry_valid (fill_entry_valid),
    .fill_entry_row   (fill_entry_row),
    .fill_grant       (fill_grant),
    .fill_head_slot   (fill_head_slot),
    .request          (readout_request),
    .starving         (readout_starving),
    .bank             (readout_bank),
    .address          (readout_address),
    .grant            (readout_grant),
    .data_valid       (readout_data_valid),
    .data             (readout_data),
    .out_valid        (readout_out_valid),
    .out_data         (rdo_data),
    .out_ready        (rdo_ready),
    .entry_valid      (readout_entry_valid),
    .entry_row        (readout_entry_row),
    .head_slot        (readout_head_slot),
    .accept           (readout_accept),
    .accept_slot      (readout_accept_slot),
    .accept_row       (readout_accept_row)
  );

  // bank arbiter
  logic [7:0]               grant_valid;
  logic [7:0]               grant_write;
  logic [63:0]              grant_address;

  eu_bank_arbiter #(
    .LANES (LANES)
  ) u_bank_arbiter (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .dispatch_pointer     (dispatch_pointer),
    .entry_read           (entry_read),
    .entry_read_bank      (entry_read_bank),
    .entry_read_positions (entry_read_positions),
    .entry_starving       (entry_starving),
    .entry_wave           (entry_wave),
    .entry_sources        (entry_sources),
    .entry_grant          (entry_grant),
    .stage_valid          (stage_valid),
    .entry_available      (entry_available),
    .stage_read           (stage_read),
    .stage_read_bank      (stage_read_bank),
    .stage_read_positions (stage_read_positions),
    .stage_wave           (stage_wave),
    .stage_sources        (stage_sources),
    .stage_grant          (stage_grant),
    .fill_request         (fill_request),
    .fill_starving        (fill_starving),
    .fill_bank            (fill_bank),
    .fill_address         (fill_address),
    .fill_grant           (fill_grant),
    .readout_request      (readout_request),
    .readout_starving     (readout_starving),
    .readout_bank         (readout_bank),
    .readout_address      (readout_address),
    .readout_grant        (readout_grant),
    .dispatch             (dispatch),
    .dispatch_write_banks (dispatch_write_banks),
    .dispatch_merge_banks (dispatch_merge_banks),
    .merge_busy           (merge_busy),
    .hold_bank            (hold_bank),
    .bank_valid           (grant_valid),
    .bank_write           (grant_write),
    .bank_address         (grant_address)
  );

  // register banks
  logic [7:0]      reserved_valid;
  logic [7:0]      reserved_write;
  logic [63:0]     reserved_address;
  logic [8*64-1:0] result_data;
  logic [8*4-1:0]  result_keep;
  logic [8*64-1:0] bank_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    eu_bank u_bank (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .grant_valid      (grant_valid[b]),
      .grant_write      (grant_write[b]),
      .grant_address    (grant_address[8*b +: 8]),
      .fill_select      (fill_request && fill_bank[b]),
      .fill_data        (fill_head_data),
      .reserved_valid   (reserved_valid[b]),
      .reserved_write   (reserved_write[b]),
      .reserved_address (reserved_address[8*b +: 8]),
      .result_data      (result_data[64*b +: 64]),
      .result_keep      (result_keep[4*b +: 4]),
      .read_data        (bank_data[64*b +: 64])
    );
  end

  // read crossbar
  eu_read_xbar #(
    .LANES (LANES)
  ) u_read_xbar (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .entry_grant          (entry_grant),
    .stage_grant          (stage_grant),
    .allocate_pointer     (allocate_pointer),
    .entry_read_bank      (entry_read_bank),
    .entry_read_positions (entry_read_positions),
    .readout_grant        (readout_grant ? readout_bank : 8'd0),
    .bank_data            (bank_data),
    .position_load        (position_load),
    .position_data        (position_data),
    .readout_valid        (readout_data_valid),
    .readout_data         (readout_data)
  );

  // lanes
  // lane 4s+i takes lane i of the quad in slot s
  logic [16*LANES-1:0] lane_result;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    eu_lane u_lane (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .in_valid   (lane_valid[l]),
      .in_op      (lane_opcode),
      .in_a       (lane_a[16*l +: 16]),
      .in_b       (lane_b[16*l +: 16]),
      .in_c       (lane_c[16*l +: 16]),
      .out_valid  (),
      .out_result (lane_result[16*l +: 16])
    );
  end

  // write-back and completion
  logic cmp_valid_register;

  eu_writeback #(
    .LANES (LANES)
  ) u_writeback (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .dispatch            (dispatch),
    .dispatch_last       (dispatch_last),
    .dispatch_pending    (dispatch_pending),
    .dispatch_tag        (dispatch_tag),
    .dispatch_wave       (dispatch_wave),
    .dispatch_dst        (dispatch_dst),
    .dispatch_lanes      (dispatch_lanes),
    .dispatch_write_bank (dispatch_write_bank),
    .lane_result         (lane_result),
    .reserved_valid      (reserved_valid),
    .reserved_write      (reserved_write),
    .reserved_address    (reserved_address),
    .result_data         (result_data),
    .result_keep         (result_keep),
    .clear_valid         (clear_valid),
    .clear_row           (clear_row),
    .cmp_valid           (cmp_valid_register),
    .cmp_tag             (cmp_tag),
    .cmp_wave            (cmp_wave),
    .cmp_dst             (cmp_dst)
  );

  // port gating
  assign iss_ready = issue_ready && core_reset_n;
  assign fill_ready = fill_ready_register && core_reset_n;
  assign rdo_req_ready = readout_ready_register && core_reset_n;
  assign rdo_valid = readout_out_valid && core_reset_n;
  assign cmp_valid = cmp_valid_register && core_reset_n;

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
