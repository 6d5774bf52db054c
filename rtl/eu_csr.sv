module eu_csr (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        skip_enable,
  output logic        pack_enable,

  input  logic        beat_issued,
  input  logic [3:0]  beats_skipped,
  input  logic        beat_stalled
);

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_ISSUED = 8'h01;
  localparam logic [7:0] ADDRESS_SKIPPED = 8'h02;
  localparam logic [7:0] ADDRESS_STALLED = 8'h03;
  localparam logic [7:0] ADDRESS_REVISION = 8'h04;

  // Major and minor revision, 0x0102. Each bit comes from a tie cell of its
  // own, so that a later revision needs a change of metal only.
  localparam logic [15:0] REVISION = 16'h0102;

  // cfg side: control register and transfer state

  logic [1:0]  control;
  logic        ack_pending;
  logic        counter_request;
  logic [1:0]  counter_select;
  logic        counter_ack_synced;
  logic [1:0]  ack_settle;
  logic [31:0] read_data;
  logic [31:0] snapshot;
  logic        counter_ack;

  logic is_counter;
  logic start;
  logic counter_start;
  logic [15:0] revision;

  for (genvar i = 0; i < 16; i++) begin : g_revision
    eu_tie #(.VALUE(REVISION[i])) u_tie (
      .level (revision[i])
    );
  end

  assign is_counter = (csr_addr == ADDRESS_ISSUED) || (csr_addr == ADDRESS_SKIPPED) || (csr_addr == ADDRESS_STALLED);
  assign start = csr_req && !ack_pending && !counter_request;

  // a counter read waits until the core side has dropped its last acknowledge.
  // after a reset it also waits two cycles, because the synchronizer may still
  // show a low level sampled before the core raised the acknowledge of a read
  // that the reset dropped.
  assign counter_start = start && is_counter && !csr_we && !counter_ack_synced && ack_settle[1];

  always_comb begin
    read_data = 32'h0;
    if (csr_addr == ADDRESS_CTRL) begin
      read_data = {30'h0, control};
    end
    if (csr_addr == ADDRESS_REVISION) begin
      read_data = {16'h0, revision};
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      control <= 2'b11;
      ack_pending <= 1'b0;
      counter_request <= 1'b0;
      ack_settle <= 2'd0;
      csr_rdata <= 32'h0;
    end else begin
      ack_pending <= 1'b0;
      if (!ack_settle[1]) begin
        ack_settle <= ack_settle + 2'd1;
      end

      // plain registers answer in the next cycle
      if (start && !(is_counter && !csr_we)) begin
        ack_pending <= 1'b1;
        csr_rdata <= read_data;
        if (csr_we && csr_addr == ADDRESS_CTRL) begin
          control <= csr_wdata[1:0];
        end
      end

      if (counter_start) begin
        counter_request <= 1'b1;
      end

      // the snapshot is held by the core while its acknowledge is high
      if (counter_request && counter_ack_synced) begin
        counter_request <= 1'b0;
        ack_pending <= 1'b1;
        csr_rdata <= snapshot;
      end
    end
  end

  assign csr_ack = ack_pending && cfg_rst_n;

  // no reset, so that a register-port reset cannot change it while the core
  // loads the snapshot of a read that the reset dropped. a start finds the
  // core idle, because it waits for the synchronized acknowledge to fall.
  always_ff @(posedge cfg_clk) begin
    if (counter_start) begin
      counter_select <= csr_addr[1:0];
    end
  end

  eu_sync u_ack_sync (
    .clk      (cfg_clk),
    .async_in (counter_ack),
    .sync_out (counter_ack_synced)
  );

  // enables into the core

  eu_sync u_skip_sync (
    .clk      (core_clk),
    .async_in (control[0]),
    .sync_out (skip_enable)
  );

  eu_sync u_pack_sync (
    .clk      (core_clk),
    .async_in (control[1]),
    .sync_out (pack_enable)
  );

  // core side: counters and snapshot

  logic [31:0] issued_count;
  logic [31:0] skipped_count;
  logic [31:0] stalled_count;
  logic        counter_request_synced;
  logic [3:0]  reset_holdoff;
  logic        responder_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issued_count <= 32'h0;
      skipped_count <= 32'h0;
      stalled_count <= 32'h0;
    end else begin
      issued_count <= issued_count + {31'h0, beat_issued};
      skipped_count <= skipped_count + {28'h0, beats_skipped};
      stalled_count <= stalled_count + {31'h0, beat_stalled};
    end
  end

  eu_sync u_request_sync (
    .clk      (core_clk),
    .async_in (counter_request),
    .sync_out (counter_request_synced)
  );

  // after a core reset the responder waits sixteen cycles, so that a snapshot
  // taken before the reset is never replaced while the cfg side samples it
  assign responder_ready = &reset_holdoff;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_holdoff <= 4'd0;
      counter_ack <= 1'b0;
    end else begin
      if (!responder_ready) begin
        reset_holdoff <= reset_holdoff + 4'd1;
      end
      if (!counter_request_synced) begin
        counter_ack <= 1'b0;
      end else if (responder_ready) begin
        counter_ack <= 1'b1;
      end
    end
  end

  // no reset, so that a core reset cannot change it under a cfg-side read
  always_ff @(posedge core_clk) begin
    if (counter_request_synced && !counter_ack && responder_ready) begin
      case (counter_select)
        2'd1: snapshot <= issued_count;
        2'd2: snapshot <= skipped_count;
        default: snapshot <= stalled_count;
      endcase
    end
  end

endmodule
