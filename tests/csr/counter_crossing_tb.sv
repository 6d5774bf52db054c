module counter_crossing_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CFG_PERIOD = 4.0;
  localparam int READ_LIMIT = 32;
  localparam int PRINTED_MISSES = 20;

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_ISSUED = 8'h01;
  localparam logic [7:0] ADDRESS_SKIPPED = 8'h02;
  localparam logic [7:0] ADDRESS_STALLED = 8'h03;

  // every crossing path is bounded to one core_clk period, so each delay is
  // a share of the period and stays inside the bound in both grades
  localparam realtime CORE_PERIODS [2] = '{1.0, 0.909};
  localparam real REQUEST_SHARE = 0.95;
  localparam real SELECT_SHARE = 0.9;
  localparam real ENABLE_SHARE = 0.5;
  localparam real ACKNOWLEDGE_SHARES [3] = '{0.05, 0.5, 0.95};
  localparam real SNAPSHOT_SHARES [2] = '{0.5, 0.9};

  // scenario edges, counted from the edge after which both reset pins fall
  localparam int PINS_LOW_EDGES = 6;
  localparam int DROPPED_READ_EDGE = 16;

  logic        cfg_clk;
  logic        core_clk;
  logic        cfg_rst_n;
  logic        core_rst_n;
  logic        cfg_reset_n;
  logic        core_reset_n;
  logic        csr_req;
  logic        csr_we;
  logic [7:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        skip_enable;
  logic        pack_enable;
  logic        beat_issued;
  logic [3:0]  beats_skipped;
  logic        beat_stalled;

  eu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  eu_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (1'b0),
    .rst_out_n (cfg_reset_n)
  );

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

  // clocks
  initial begin
    cfg_clk = 0;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // core_clk rises at core_anchor and at whole periods before and after it,
  // so a case can move it without stopping it
  realtime core_period = 1.0;
  realtime core_anchor = 0.25;

  initial begin
    realtime next_edge;
    core_clk = 0;
    forever begin
      next_edge = core_anchor + ($floor(($realtime - core_anchor) / core_period) + 1) * core_period;
      if (next_edge - $realtime < core_period / 4) begin
        next_edge += core_period;
      end
      #(next_edge - $realtime) core_clk = 1;
      #(core_period / 2) core_clk = 0;
    end
  end

  // core traffic: a beat issued every cycle, or a mix of issues, skips and stalls
  bit mixed_traffic;
  int unsigned core_cycle;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (mixed_traffic) begin
      beat_issued <= core_cycle % 3 != 0;
      beat_stalled <= core_cycle % 3 == 0;
      beats_skipped <= 4'(core_cycle % 5);
    end else begin
      beat_issued <= 1;
      beat_stalled <= 0;
      beats_skipped <= 0;
    end
  end

  // reference counts
  logic [31:0] issued_count;
  logic [31:0] skipped_count;
  logic [31:0] stalled_count;

  always @(posedge core_clk) begin
    if (core_reset_n !== 1'b1) begin
      issued_count <= 0;
      skipped_count <= 0;
      stalled_count <= 0;
    end else begin
      issued_count <= issued_count + beat_issued;
      skipped_count <= skipped_count + beats_skipped;
      stalled_count <= stalled_count + beat_stalled;
    end
  end

  function automatic logic [31:0] count_of(logic [7:0] address);
    case (address)
      ADDRESS_ISSUED: return issued_count;
      ADDRESS_SKIPPED: return skipped_count;
      ADDRESS_STALLED: return stalled_count;
      default: return 32'h0;
    endcase
  endfunction

  // misses
  string case_name;
  string first_miss;
  int misses;
  int cases;
  int transfers;

  function automatic void miss(string text);
    if (misses < PRINTED_MISSES) begin
      $display("MISS %s: %s", case_name, text);
    end
    if (misses == 0) begin
      first_miss = $sformatf("%s: %s", case_name, text);
      $error("%s", first_miss);
    end
    misses++;
  endfunction

  // acknowledge only with a request, once the first reset has acted
  bit port_checked;

  always @(posedge cfg_clk) begin
    if (port_checked) begin
      if ($isunknown(csr_ack)) begin
        miss("csr_ack unknown");
      end else if (csr_ack && csr_req !== 1'b1) begin
        miss("csr_ack high without csr_req");
      end
    end
  end

  // each delayed level must change exactly its delay after its source, which
  // also shows that the simulator delays at all
  realtime request_changed;
  realtime acknowledge_changed;
  realtime snapshot_changed;

  function automatic void check_delay(string path, realtime changed, realtime delay);
    realtime seen;
    seen = $realtime - changed;
    if (seen < delay - 0.0005 || seen > delay + 0.0005) begin
      miss($sformatf("%s path delayed %.3f ns, not %.3f ns", path, seen, delay));
    end
  endfunction

  always @(u_csr.counter_request) request_changed = $realtime;
  always @(u_csr.counter_ack) acknowledge_changed = $realtime;
  always @(u_csr.snapshot) snapshot_changed = $realtime;
  always @(u_csr.counter_request_delayed) check_delay("request", request_changed, u_csr.request_delay);
  always @(u_csr.counter_ack_delayed) check_delay("acknowledge", acknowledge_changed, u_csr.acknowledge_delay);
  always @(u_csr.snapshot_delayed) check_delay("snapshot", snapshot_changed, u_csr.snapshot_delay);

  // register-port master
  task automatic present(logic [7:0] address, logic write, logic [31:0] data);
    csr_req <= 1;
    csr_we <= write;
    csr_addr <= address;
    csr_wdata <= data;
  endtask

  task automatic go_idle();
    csr_req <= 0;
    csr_we <= 0;
  endtask

  // one transfer, presented after the current cfg_clk edge. a counter read
  // must return a count between those at the edge at which it is seen and at
  // its acknowledge. the task returns at the acknowledge with csr_req still
  // high, so that the next transfer can follow back to back.
  task automatic transfer(logic [7:0] address, logic write, logic [31:0] data, logic [31:0] expected);
    bit counter;
    bit answered;
    logic [31:0] low;
    logic [31:0] high;

    counter = !write && address inside {ADDRESS_ISSUED, ADDRESS_SKIPPED, ADDRESS_STALLED};
    present(address, write, data);
    @(posedge cfg_clk);
    low = counter ? count_of(address) : expected;
    if (csr_ack === 1'b1) begin
      miss($sformatf("0x%02h acknowledged at the edge at which it is seen", address));
    end

    answered = 0;
    for (int cycle = 1; cycle <= READ_LIMIT && !answered; cycle++) begin
      @(posedge cfg_clk);
      if (csr_ack === 1'b1) begin
        answered = 1;
        transfers++;
        high = counter ? count_of(address) : expected;
        if (!write && ($isunknown(csr_rdata) || csr_rdata < low || csr_rdata > high)) begin
          if (low == high) begin
            miss($sformatf("0x%02h read %0d (0x%08h), expected %0d", address, csr_rdata, csr_rdata, low));
          end else begin
            miss($sformatf("0x%02h read %0d (0x%08h), expected %0d to %0d", address, csr_rdata, csr_rdata,
                           low, high));
          end
        end
      end
    end

    if (!answered) begin
      miss($sformatf("0x%02h not acknowledged in %0d cfg_clk cycles", address, READ_LIMIT));
      go_idle();
      @(posedge cfg_clk);
    end
  endtask

  // case set-up
  function automatic realtime whole_ps(real value);
    return $rtoi(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  task automatic configure(realtime period, realtime anchor, real acknowledge_share, real snapshot_share);
    core_period = period;
    core_anchor = anchor;
    u_csr.request_delay = whole_ps(REQUEST_SHARE * period);
    u_csr.select_delay = whole_ps(SELECT_SHARE * period);
    u_csr.acknowledge_delay = whole_ps(acknowledge_share * period);
    u_csr.snapshot_delay = whole_ps(snapshot_share * period);
    u_csr.enable_delay = whole_ps(ENABLE_SHARE * period);
  endtask

  function automatic string describe(realtime period, realtime phase);
    return $sformatf("core_clk %.3f ns at %.2f ns, request %.3f ns, acknowledge %.3f ns, snapshot %.3f ns", period,
                     phase, u_csr.request_delay, u_csr.acknowledge_delay, u_csr.snapshot_delay);
  endfunction

  // both reset pins low, up to the edge after which they rise
  task automatic reset_both();
    core_rst_n <= 0;
    cfg_rst_n <= 0;
    go_idle();
    repeat (PINS_LOW_EDGES) @(posedge cfg_clk);
    core_rst_n <= 1;
    cfg_rst_n <= 1;
    port_checked = 1;
  endtask

  // plain transfers after a reset of both domains
  task automatic run_plain(realtime period, realtime phase, real acknowledge_share, real snapshot_share);
    configure(period, $realtime + phase, acknowledge_share, snapshot_share);
    case_name = {"plain, ", describe(period, phase)};
    mixed_traffic = 1;
    reset_both();
    repeat (3) @(posedge cfg_clk);

    transfer(ADDRESS_CTRL, 1, 32'h2, 32'h0);
    transfer(ADDRESS_ISSUED, 0, 32'h0, 32'h0);
    transfer(ADDRESS_SKIPPED, 0, 32'h0, 32'h0);
    transfer(ADDRESS_STALLED, 0, 32'h0, 32'h0);
    transfer(ADDRESS_ISSUED, 0, 32'h0, 32'h0);
    transfer(ADDRESS_CTRL, 0, 32'h0, 32'h2);
    go_idle();
    if (skip_enable !== 1'b0 || pack_enable !== 1'b1) begin
      miss($sformatf("enables skip %b pack %b after CTRL 0x2", skip_enable, pack_enable));
    end

    repeat (8) @(posedge cfg_clk);
    transfer(ADDRESS_STALLED, 0, 32'h0, 32'h0);
    go_idle();
    repeat (2) @(posedge cfg_clk);
    cases++;
  endtask

  // a register-port reset between a CTRL read that completes and a counter
  // read that it drops, then a read of BEATS_STALLED from the first edge at
  // which a transfer can be accepted. core_clk rises phase after the edge at
  // which the dropped read is seen.
  task automatic run_scenario(realtime period, realtime phase, real acknowledge_share, real snapshot_share,
                              int low_edges);
    realtime dropped_read_time;

    dropped_read_time = $realtime + DROPPED_READ_EDGE * CFG_PERIOD;
    configure(period, dropped_read_time + phase, acknowledge_share, snapshot_share);
    case_name = $sformatf("pin low %0d edge%s, %s", low_edges, low_edges == 1 ? "" : "s", describe(period, phase));
    mixed_traffic = 0;
    reset_both();
    repeat (3) @(posedge cfg_clk);
    transfer(ADDRESS_CTRL, 1, 32'h1, 32'h0);
    go_idle();
    repeat (2) @(posedge cfg_clk);

    // CTRL read seen, and the pin falls after this edge
    present(ADDRESS_CTRL, 0, 32'h0);
    @(posedge cfg_clk);
    cfg_rst_n <= 0;

    // pin sampled low, CTRL read completes, BEATS_ISSUED follows back to back
    @(posedge cfg_clk);
    if (csr_ack !== 1'b1 || csr_rdata !== 32'h1) begin
      miss($sformatf("CTRL read before the reset: csr_ack %b, csr_rdata 0x%08h, expected 0x00000001", csr_ack,
                     csr_rdata));
    end
    transfers++;
    if (low_edges == 1) begin
      cfg_rst_n <= 1;
    end
    present(ADDRESS_ISSUED, 0, 32'h0);

    // the counter read is seen and raises its request, and the master is reset with the port
    @(posedge cfg_clk);
    if ($realtime < dropped_read_time - 0.0005 || $realtime > dropped_read_time + 0.0005) begin
      miss($sformatf("dropped read seen at %.3f ns, not at %.3f ns", $realtime, dropped_read_time));
    end
    cfg_rst_n <= 1;
    go_idle();

    // up to the edge at which the logic leaves reset
    repeat (low_edges) @(posedge cfg_clk);
    transfer(ADDRESS_STALLED, 0, 32'h0, 32'h0);
    transfer(ADDRESS_ISSUED, 0, 32'h0, 32'h0);
    transfer(ADDRESS_CTRL, 0, 32'h0, 32'h3);
    go_idle();
    if (skip_enable !== 1'b1 || pack_enable !== 1'b1) begin
      miss($sformatf("enables skip %b pack %b after the reset", skip_enable, pack_enable));
    end
    repeat (2) @(posedge cfg_clk);
    cases++;
  endtask

  initial begin
    int group_cases;
    int group_misses;
    realtime phase;

    core_rst_n = 0;
    cfg_rst_n = 0;
    csr_req = 0;
    csr_we = 0;
    csr_addr = '0;
    csr_wdata = '0;
    beat_issued = 0;
    beats_skipped = '0;
    beat_stalled = 0;
    misses = 0;
    cases = 0;
    transfers = 0;
    @(posedge cfg_clk);

    // plain reads
    foreach (CORE_PERIODS[period]) begin
      group_cases = cases;
      group_misses = misses;
      foreach (ACKNOWLEDGE_SHARES[acknowledge]) begin
        foreach (SNAPSHOT_SHARES[snapshot]) begin
          run_plain(CORE_PERIODS[period], 0.25, ACKNOWLEDGE_SHARES[acknowledge], SNAPSHOT_SHARES[snapshot]);
          run_plain(CORE_PERIODS[period], 0.75, ACKNOWLEDGE_SHARES[acknowledge], SNAPSHOT_SHARES[snapshot]);
        end
      end
      $display("plain reads, core_clk %.3f ns: %0d cases, %0d misses", CORE_PERIODS[period], cases - group_cases,
               misses - group_misses);
    end

    // reset sweep, core_clk phases in steps of 0.05 ns
    for (int low_edges = 1; low_edges <= 2; low_edges++) begin
      foreach (CORE_PERIODS[period]) begin
        group_cases = cases;
        group_misses = misses;
        for (int step = 1; 0.05 * step < CORE_PERIODS[period] - 0.001; step++) begin
          phase = 0.05 * step;
          foreach (ACKNOWLEDGE_SHARES[acknowledge]) begin
            foreach (SNAPSHOT_SHARES[snapshot]) begin
              run_scenario(CORE_PERIODS[period], phase, ACKNOWLEDGE_SHARES[acknowledge], SNAPSHOT_SHARES[snapshot],
                           low_edges);
            end
          end
        end
        $display("reset pin low %0d edge%s, core_clk %.3f ns: %0d cases, %0d misses", low_edges,
                 low_edges == 1 ? "" : "s", CORE_PERIODS[period], cases - group_cases, misses - group_misses);
      end
    end

    $display("%0d cases, %0d transfers, %0d misses", cases, transfers, misses);
    if (misses == 0) begin
      $display("CHECK counter_crossing PASS");
    end else begin
      $display("CHECK counter_crossing FAIL %0d %s", misses, first_miss);
    end
    $finish;
  end

endmodule
