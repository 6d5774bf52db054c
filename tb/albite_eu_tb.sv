`ifndef DUT
`define DUT albite_eu
`endif
`ifndef CASE_DIR
`define CASE_DIR "tests/cases"
`endif
`ifndef DUT_LANES
`define DUT_LANES 8
`endif

module albite_eu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = `DUT_LANES;
  localparam int BEATS_PER_WAVE = 32 / LANES;
  localparam int QUADS_PER_BEAT = LANES / 4;

  localparam logic [7:0] KIND_END = 8'h00;
  localparam logic [7:0] KIND_ISSUE = 8'h01;
  localparam logic [7:0] KIND_FILL = 8'h02;
  localparam logic [7:0] KIND_READOUT = 8'h03;
  localparam logic [7:0] KIND_CSR_WRITE = 8'h04;
  localparam logic [7:0] KIND_CSR_READ = 8'h05;
  localparam logic [7:0] KIND_BARRIER = 8'h06;
  localparam logic [7:0] KIND_WAIT = 8'h07;
  localparam logic [7:0] KIND_CONFIG = 8'h08;
  localparam logic [7:0] KIND_CORE_RESET = 8'h09;
  localparam logic [7:0] KIND_CFG_RESET = 8'h0A;
  localparam logic [7:0] KIND_TEST_MODE_RESET = 8'h0B;

  localparam logic [7:0] FLAG_ISOLATED = 8'h01;
  localparam logic [7:0] FLAG_WINDOW_START = 8'h02;
  localparam logic [7:0] FLAG_WINDOW_END = 8'h04;
  localparam logic [7:0] FLAG_IMMEDIATE = 8'h08;
  localparam logic [7:0] FLAG_BOUNDED = 8'h10;
  localparam logic [7:0] FLAG_UNCHECKED = 8'h01;
  localparam logic [7:0] FLAG_RATE_START = 8'h02;
  localparam logic [7:0] FLAG_RATE_END = 8'h04;
  localparam logic [7:0] FLAG_SAME_EDGE = 8'h08;
  localparam logic [7:0] FLAG_HOLD_CHECK = 8'h10;
  localparam logic [7:0] FLAG_EXACT = 8'h01;
  localparam logic [7:0] FLAG_NONZERO = 8'h02;
  localparam logic [7:0] FLAG_IN_CORE_RESET = 8'h08;
  localparam logic [7:0] FLAG_DURING_CORE_RESET = 8'h10;

  localparam int READY_RANDOM = 0;
  localparam int READY_LOW = 1;
  localparam int READY_HIGH = 2;
  localparam int READY_STRETCHES = 3;

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_ISSUED = 8'h01;
  localparam logic [7:0] ADDRESS_SKIPPED = 8'h02;
  localparam logic [7:0] ADDRESS_STALLED = 8'h03;
  localparam logic [7:0] ADDRESS_REVISION = 8'h04;

  localparam int RECORDS = 16384;
  localparam int INSTRUCTIONS = 8192;
  localparam int CTRL_CHANGES = 256;
  localparam int MAXIMUM_ERRORS = 20;
  localparam int STALL_LIMIT = 5000;
  localparam int READOUT_BOUND = 64;
  localparam int FILL_READY_BOUND = 64;
  localparam int FILL_HOLD_CYCLES = 8;
  localparam int DISPATCH_TO_COMPLETION = 6;
  localparam int ISOLATED_QUIET = 16;
  localparam real CFG_PERIOD_NS = 4.004;
  localparam real CFG_START_NS = 1.37;
  localparam real NEVER = 1.0e18;

  logic core_clk;
  logic core_rst_n;
  logic cfg_clk;
  logic cfg_rst_n;

  logic iss_valid;
  logic iss_ready;
  logic [63:0] iss_data;

  logic cmp_valid;
  logic [4:0] cmp_tag;
  logic [2:0] cmp_wave;
  logic [4:0] cmp_dst;

  logic fill_valid;
  logic fill_ready;
  logic [2:0] fill_wave;
  logic [4:0] fill_reg;
  logic [2:0] fill_quad;
  logic [63:0] fill_data;

  logic rdo_req_valid;
  logic rdo_req_ready;
  logic [2:0] rdo_req_wave;
  logic [4:0] rdo_req_reg;
  logic [2:0] rdo_req_quad;
  logic rdo_valid;
  logic rdo_ready;
  logic [63:0] rdo_data;

  logic csr_req;
  logic csr_ack;
  logic csr_we;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;

  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  `DUT dut (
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

  // case stream

  logic [191:0] records [RECORDS];
  int record_count = 0;
  string test_name;
  int seed;
  real core_period_ns;

  function automatic logic [7:0] kind_of(int index);
    return records[index][191:184];
  endfunction

  function automatic logic [7:0] flags_of(int index);
    return records[index][183:176];
  endfunction

  function automatic int need_retired_of(int index);
    return int'(records[index][175:160]);
  endfunction

  function automatic int need_fills_of(int index);
    return int'(records[index][159:144]);
  endfunction

  function automatic int need_readouts_of(int index);
    return int'(records[index][143:128]);
  endfunction

  function automatic logic [63:0] word_a_of(int index);
    return records[index][127:64];
  endfunction

  function automatic logic [63:0] word_b_of(int index);
    return records[index][63:0];
  endfunction

  function automatic bit has_flag(int index, logic [7:0] flag);
    return (flags_of(index) & flag) != 0;
  endfunction

  function automatic bit is_control(int index);
    logic [7:0] kind;
    kind = kind_of(index);
    return kind == KIND_END || kind >= KIND_BARRIER || (kind == KIND_ISSUE && flags_of(index)[0]);
  endfunction

  function automatic bit blocks_core(int index);
    return is_control(index) && kind_of(index) != KIND_CFG_RESET;
  endfunction

  function automatic bit blocks_csr(int index);
    logic [7:0] kind;
    kind = kind_of(index);
    return kind == KIND_END || kind == KIND_BARRIER || kind == KIND_CFG_RESET || kind == KIND_TEST_MODE_RESET;
  endfunction

  // clocks and reset pins

  logic [1:0] core_pin_history = '0;
  logic [1:0] cfg_pin_history = '0;
  int core_edge = 0;
  int cfg_edge = 0;
  bit core_checks_on = 0;
  bit cfg_checks_on = 0;
  bit core_in_reset = 1;
  bit cfg_in_reset = 1;
  bit core_reset_active = 0;
  bit cfg_reset_active = 0;
  bit core_pin_released = 0;
  bit cfg_pin_released = 0;
  bit test_mode_reset_done = 0;
  int core_drops = 0;
  int cfg_drops = 0;
  int core_open_edge = 0;
  int cfg_open_edge = 0;
  bit core_first_accept_pending = 0;
  real cfg_reset_pin_time = 0.0;
  int cfg_reset_progress_start = 0;
  bit cfg_reset_expect_progress = 0;
  bit cfg_reset_work_outstanding = 0;
  bit bench_started = 0;

  // errors and figures

  int error_count = 0;
  bit finished = 0;

  task automatic report_error(string message);
    error_count++;
    $display("error: %0.3f ns, core edge %0d: %s", $realtime, core_edge, message);
    if (error_count >= MAXIMUM_ERRORS) begin
      finish_run();
    end
  endtask

  int writeback_max = 0;
  int isolated_measured = 0;
  bit window_done = 0;
  real window_rate = 0.0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;
  real fill_rate_min = 0.0;
  real readout_rate_min = 0.0;
  bit fill_rate_seen = 0;
  bit readout_rate_seen = 0;
  int readout_wait_max = 0;
  int fill_ready_low_max = 0;

  // random gaps from the bench's own generator, so that every simulator draws the same sequence

  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit roll(int percent);
    return (next_random() % 100) < percent;
  endfunction

  int issue_gap = 0;
  int fill_gap = 0;
  int readout_gap = 0;
  int ready_low_percent = 0;
  int ready_mode = READY_HIGH;
  int csr_gap = 0;
  int ready_stretch = 0;

  // beat arithmetic

  function automatic int live_quads(logic [31:0] mask);
    int count;
    count = 0;
    for (int quad = 0; quad < 8; quad++) begin
      if (mask[4 * quad +: 4] != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int issued_beats(logic [31:0] mask, logic [1:0] ctrl);
    int count;
    bit live;
    if (!ctrl[0]) begin
      return BEATS_PER_WAVE;
    end
    if (ctrl[1]) begin
      return (live_quads(mask) + QUADS_PER_BEAT - 1) / QUADS_PER_BEAT;
    end
    count = 0;
    for (int beat = 0; beat < BEATS_PER_WAVE; beat++) begin
      live = 0;
      for (int slot = 0; slot < QUADS_PER_BEAT; slot++) begin
        if (mask[4 * (beat * QUADS_PER_BEAT + slot) +: 4] != 0) begin
          live = 1;
        end
      end
      if (live) begin
        count++;
      end
    end
    return count;
  endfunction

  // enables in force
  // A CTRL change is uncertain from its request until the core must see it, so an instruction in that
  // span is held to the bounds of both settings.

  real ctrl_change_start [CTRL_CHANGES];
  real ctrl_change_end [CTRL_CHANGES];
  logic [1:0] ctrl_change_old [CTRL_CHANGES];
  logic [1:0] ctrl_change_new [CTRL_CHANGES];
  int ctrl_change_count = 0;
  logic [1:0] ctrl_value = 2'b11;

  function automatic int add_ctrl_change(real start, logic [1:0] old_value, logic [1:0] new_value);
    int index;
    index = ctrl_change_count;
    if (index < CTRL_CHANGES) begin
      ctrl_change_start[index] = start;
      ctrl_change_end[index] = NEVER;
      ctrl_change_old[index] = old_value;
      ctrl_change_new[index] = new_value;
      ctrl_change_count++;
    end
    return index;
  endfunction

  task automatic beat_bounds(input logic [31:0] mask, input real from_time, input real to_time,
                             output int minimum, output int maximum);
    logic [1:0] settled;
    int beats;
    settled = 2'b11;
    for (int index = 0; index < ctrl_change_count; index++) begin
      if (ctrl_change_end[index] < from_time) begin
        settled = ctrl_change_new[index];
      end
    end
    minimum = issued_beats(mask, settled);
    maximum = minimum;
    for (int index = 0; index < ctrl_change_count; index++) begin
      if (ctrl_change_start[index] <= to_time && ctrl_change_end[index] >= from_time) begin
        beats = issued_beats(mask, ctrl_change_old[index]);
        minimum = beats < minimum ? beats : minimum;
        maximum = beats > maximum ? beats : maximum;
        beats = issued_beats(mask, ctrl_change_new[index]);
        minimum = beats < minimum ? beats : minimum;
        maximum = beats > maximum ? beats : maximum;
      end
    end
  endtask

  // instruction bookkeeping, indexed by acceptance order

  int instruction_record [INSTRUCTIONS];
  int instruction_accept_edge [INSTRUCTIONS];
  real instruction_accept_time [INSTRUCTIONS];
  real instruction_complete_time [INSTRUCTIONS];
  bit instruction_dropped [INSTRUCTIONS];

  int issued_count = 0;
  int retired_count = 0;
  int completed_count = 0;
  int fills_accepted = 0;
  int readouts_accepted = 0;
  int readouts_returned = 0;
  int csr_transfers = 0;
  int epoch_first = 0;
  int previous_epoch_first = 0;
  int stall_cycles = 0;
  int previous_stall_cycles = 0;
  int core_resets = 0;
  int cfg_resets = 0;
  int progress_edge = 0;

  int pending_completion [$];
  int pending_readout [$];
  int pending_readout_edge [$];

  always @(posedge core_clk) begin
    core_pin_history <= {core_pin_history[0], core_rst_n};
  end

  always @(posedge cfg_clk) begin
    cfg_pin_history <= {cfg_pin_history[0], cfg_rst_n};
  end

  // port state

  int cursor_issue = 0;
  int cursor_fill = 0;
  int cursor_readout = 0;
  int cursor_csr = 0;
  int control_cursor = 0;
  int core_limit = 0;
  int csr_limit = 0;
  int control_state = 0;
  int isolated_release = -1;
  int isolated_sequence = 0;
  int quiet_cycles = 0;
  int wait_left = 0;
  int last_ready_low_edge = 0;
  int fill_ready_low_run = 0;
  int hold_check_fill_edge = 0;
  int hold_check_until = 0;

  bit issue_busy = 0;
  bit fill_busy = 0;
  bit readout_busy = 0;
  bit csr_busy = 0;
  bit csr_completing = 0;
  int csr_seen_edge = 0;
  int csr_start_edge = 0;
  real csr_start_time = 0.0;
  int csr_start_drops = 0;
  int csr_change = -1;
  bit csr_waited = 0;
  logic [31:0] issued_snapshot = 0;
  int issued_snapshot_instructions = 0;
  bit issued_snapshot_valid = 0;
  int instruction_count_at_start = 0;
  int outstanding_at_start = 0;
  int identity_checks = 0;
  int drops_at_start = 0;
  int fills_at_start = 0;
  int revision_reads = 0;
  int revision_reads_in_traffic = 0;
  int revision_reads_in_core_reset = 0;

  int fill_rate_start_edge = 0;
  int fill_rate_start_count = 0;
  int readout_rate_start_edge = 0;
  int readout_rate_start_count = 0;
  int fill_rate_minimum = 0;
  int readout_rate_minimum = 0;

  int window_start_edge = 0;
  int window_beats = 0;
  bit window_open = 0;
  int window_minimum = 0;

  task automatic update_limits();
    core_limit = control_cursor;
    while (core_limit < record_count && !blocks_core(core_limit)) begin
      core_limit++;
    end
    csr_limit = control_cursor;
    while (csr_limit < record_count && !blocks_csr(csr_limit)) begin
      csr_limit++;
    end
  endtask

  task automatic advance_control();
    control_cursor++;
    while (control_cursor < record_count && !is_control(control_cursor)) begin
      control_cursor++;
    end
    control_state = 0;
    progress_edge = core_edge;
    update_limits();
  endtask

  task automatic seek(inout int cursor, input logic [7:0] kind, input int limit);
    while (cursor < limit && kind_of(cursor) != kind) begin
      cursor++;
    end
  endtask

  function automatic bit core_records_done(int index);
    return cursor_issue >= index && !issue_busy
        && cursor_fill >= index && !fill_busy
        && cursor_readout >= index && !readout_busy;
  endfunction

  function automatic bit csr_records_started(int index);
    int cursor;
    cursor = csr_busy ? cursor_csr + 1 : cursor_csr;
    while (cursor < index) begin
      if (kind_of(cursor) == KIND_CSR_WRITE || kind_of(cursor) == KIND_CSR_READ) begin
        return 0;
      end
      cursor++;
    end
    return 1;
  endfunction

  function automatic bit all_done(int index);
    return core_records_done(index)
        && cursor_csr >= index && !csr_busy
        && retired_count == issued_count
        && pending_readout.size() == 0
        && !core_reset_active && !cfg_reset_active;
  endfunction

  // counters as the bench expects them

  task automatic counter_bounds(input int first, input int last_number, input real from_time, input real to_time,
                                input bit completed_only, output int issued_minimum, output int issued_maximum,
                                output int skipped_minimum, output int skipped_maximum, output int instructions);
    int minimum;
    int maximum;
    real finish;
    issued_minimum = 0;
    issued_maximum = 0;
    skipped_minimum = 0;
    skipped_maximum = 0;
    instructions = 0;
    for (int number = first; number < last_number; number++) begin
      if (instruction_accept_time[number] > to_time) begin
        continue;
      end
      finish = instruction_complete_time[number] < to_time ? instruction_complete_time[number] : to_time;
      if (completed_only && !(instruction_complete_time[number] <= from_time && !instruction_dropped[number])) begin
        continue;
      end
      beat_bounds(word_a_of(instruction_record[number])[31:0], instruction_accept_time[number], finish,
                  minimum, maximum);
      issued_minimum += minimum;
      issued_maximum += maximum;
      skipped_minimum += BEATS_PER_WAVE - maximum;
      skipped_maximum += BEATS_PER_WAVE - minimum;
      instructions++;
    end
  endtask

  // core side, at the falling edge, where the outputs already show what the next rising edge samples

  task automatic core_drop();
    int number;
    core_drops++;
    while (pending_completion.size() > 0) begin
      number = pending_completion.pop_front();
      instruction_dropped[number] = 1;
      retired_count++;
    end
    pending_readout.delete();
    pending_readout_edge.delete();
    previous_epoch_first = epoch_first;
    epoch_first = issued_count;
    previous_stall_cycles = stall_cycles;
    stall_cycles = 0;
    fill_ready_low_run = 0;
    hold_check_until = 0;
    if (window_open) begin
      report_error("measurement window cut by a core reset");
      window_open = 0;
    end
  endtask

  task automatic check_core_outputs();
    if (core_checks_on) begin
      if ($isunknown({iss_ready, fill_ready, rdo_req_ready, cmp_valid, rdo_valid})) begin
        report_error("valid or ready output unknown");
      end
      if (cmp_valid === 1'b1 && $isunknown({cmp_tag, cmp_wave, cmp_dst})) begin
        report_error("completion fields unknown");
      end
      if (rdo_valid === 1'b1 && $isunknown(rdo_data)) begin
        report_error("read-out data unknown");
      end
    end
    if (core_checks_on && core_in_reset && !test_mode) begin
      if (iss_ready || fill_ready || rdo_req_ready || cmp_valid || rdo_valid) begin
        report_error($sformatf("core port open while its logic is in reset (iss_ready %b fill_ready %b rdo_req_ready %b cmp_valid %b rdo_valid %b)",
                               iss_ready, fill_ready, rdo_req_ready, cmp_valid, rdo_valid));
      end
    end
  endtask

  task automatic take_completion();
    int number;
    int record;
    int minimum;
    int maximum;
    int expected_edge;
    int beats;
    logic [63:0] word;
    if (pending_completion.size() == 0) begin
      report_error($sformatf("completion tag %0d wave %0d dst %0d with nothing outstanding", cmp_tag, cmp_wave, cmp_dst));
      return;
    end
    number = pending_completion.pop_front();
    record = instruction_record[number];
    word = word_a_of(record);
    if (cmp_tag !== word[36:32] || cmp_wave !== word[39:37] || cmp_dst !== word[44:40]) begin
      report_error($sformatf("completion tag %0d wave %0d dst %0d, expected tag %0d wave %0d dst %0d (instruction %0d)",
                             cmp_tag, cmp_wave, cmp_dst, word[36:32], word[39:37], word[44:40], number));
    end
    instruction_complete_time[number] = $realtime;
    retired_count++;
    completed_count++;
    progress_edge = core_edge;
    beat_bounds(word[31:0], instruction_accept_time[number], $realtime, minimum, maximum);

    // an operand read goes ahead of fills once it has waited eight cycles, so a fill stream in its
    // bank delays an instruction by far less than the read-out bound
    if (has_flag(record, FLAG_BOUNDED)) begin
      $display("instruction %0d completed %0d cycles after its acceptance, against a fill stream",
               number, core_edge - instruction_accept_edge[number]);
      if (core_edge - instruction_accept_edge[number] > READOUT_BOUND) begin
        report_error($sformatf("instruction %0d completed %0d cycles after its acceptance, beyond %0d",
                               number, core_edge - instruction_accept_edge[number], READOUT_BOUND));
      end
    end

    if (has_flag(record, FLAG_ISOLATED)) begin
      if (minimum != maximum) begin
        report_error($sformatf("isolated instruction %0d issued while the enables were changing", number));
      end
      beats = minimum > 0 ? minimum : 1;
      expected_edge = instruction_accept_edge[number] + 11 + beats;
      if (core_edge != expected_edge) begin
        report_error($sformatf("isolated instruction %0d (%0d beats) accepted at edge %0d completed at edge %0d, expected %0d",
                               number, beats, instruction_accept_edge[number], core_edge, expected_edge));
      end
      if (core_edge - instruction_accept_edge[number] - 3 - beats > writeback_max) begin
        writeback_max = core_edge - instruction_accept_edge[number] - 3 - beats;
      end
      isolated_measured++;
    end

    if (window_open) begin
      window_beats += minimum;
    end
    if (has_flag(record, FLAG_WINDOW_START)) begin
      window_open = 1;
      window_beats = 0;
      window_start_edge = core_edge;
      window_start_ns = $realtime;
      window_minimum = int'(word_b_of(record));
    end
    if (has_flag(record, FLAG_WINDOW_END) && window_open) begin
      window_open = 0;
      window_done = 1;
      window_end_ns = $realtime;
      window_rate = real'(window_beats) / real'(core_edge - window_start_edge);
      $display("beat rate %0.3f: %0d beats in %0d cycles", window_rate, window_beats, core_edge - window_start_edge);
      if (window_beats * 1000 < window_minimum * (core_edge - window_start_edge)) begin
        report_error($sformatf("beat rate %0.3f below %0.3f", window_rate, window_minimum / 1000.0));
      end
    end
  endtask

  task automatic take_readout();
    int record;
    int accept_edge;
    int wait_cycles;
    real rate;
    logic [63:0] address;
    if (pending_readout.size() == 0) begin
      report_error("read-out data with no request outstanding");
      return;
    end
    record = pending_readout.pop_front();
    accept_edge = pending_readout_edge.pop_front();
    address = word_b_of(record);
    readouts_returned++;
    progress_edge = core_edge;
    if (!has_flag(record, FLAG_UNCHECKED) && rdo_data !== word_a_of(record)) begin
      report_error($sformatf("read-out wave %0d r%0d quad %0d returned %016h, expected %016h",
                             address[10:8], address[7:3], address[2:0], rdo_data, word_a_of(record)));
    end

    // the bound holds only while the store path has taken data every cycle since the request
    wait_cycles = core_edge - accept_edge;
    if (last_ready_low_edge < accept_edge) begin
      if (wait_cycles > readout_wait_max) begin
        readout_wait_max = wait_cycles;
      end
      if (wait_cycles > READOUT_BOUND) begin
        report_error($sformatf("read-out wave %0d r%0d quad %0d took %0d cycles with rdo_ready high",
                               address[10:8], address[7:3], address[2:0], wait_cycles));
      end
    end

    if (has_flag(record, FLAG_RATE_START)) begin
      readout_rate_start_edge = core_edge;
      readout_rate_start_count = readouts_returned;
      readout_rate_minimum = int'(address[63:48]);
    end
    if (has_flag(record, FLAG_RATE_END)) begin
      rate = real'(readouts_returned - readout_rate_start_count) / real'(core_edge - readout_rate_start_edge);
      $display("read-out rate %0.3f quads a cycle", rate);
      readout_rate_min = readout_rate_seen && readout_rate_min < rate ? readout_rate_min : rate;
      readout_rate_seen = 1;
      if (rate * 1000.0 < real'(readout_rate_minimum) - 0.5) begin
        report_error($sformatf("read-out rate %0.3f below %0.3f", rate, readout_rate_minimum / 1000.0));
      end
    end
  endtask

  function automatic bit readout_ready_now(int index);
    return need_retired_of(index) <= retired_count && need_fills_of(index) <= fills_accepted;
  endfunction

  task automatic drive_readout(output bit fire);
    fire = 0;
    if (!readout_busy) begin
      rdo_req_valid = 0;
      seek(cursor_readout, KIND_READOUT, core_limit);
      if (cursor_readout < core_limit && readout_ready_now(cursor_readout) && !roll(readout_gap)) begin
        readout_busy = 1;
        rdo_req_valid = 1;
        rdo_req_wave = word_b_of(cursor_readout)[10:8];
        rdo_req_reg = word_b_of(cursor_readout)[7:3];
        rdo_req_quad = word_b_of(cursor_readout)[2:0];
      end
    end
    fire = readout_busy && rdo_req_ready === 1'b1;
  endtask

  task automatic drive_fill(input bit readout_fire, output bit fire);
    fire = 0;
    if (!fill_busy) begin
      fill_valid = 0;
      seek(cursor_fill, KIND_FILL, core_limit);
      if (cursor_fill < core_limit
          && need_retired_of(cursor_fill) <= retired_count
          && need_readouts_of(cursor_fill) <= readouts_accepted + int'(readout_fire)
          && !roll(fill_gap)) begin
        fill_busy = 1;
        fill_valid = 1;
        fill_wave = word_b_of(cursor_fill)[10:8];
        fill_reg = word_b_of(cursor_fill)[7:3];
        fill_quad = word_b_of(cursor_fill)[2:0];
        fill_data = word_a_of(cursor_fill);
      end
    end
    fire = fill_busy && fill_ready === 1'b1;
  endtask

  task automatic drive_issue(input bit fill_fire, input bit readout_fire, output bit fire);
    bit allowed;
    fire = 0;
    if (!issue_busy) begin
      iss_valid = 0;
      seek(cursor_issue, KIND_ISSUE, core_limit);
      allowed = cursor_issue < core_limit || (cursor_issue == core_limit && isolated_release == cursor_issue);
      if (allowed
          && need_fills_of(cursor_issue) <= fills_accepted + int'(fill_fire)
          && need_readouts_of(cursor_issue) <= readouts_accepted + int'(readout_fire)
          && (isolated_release == cursor_issue || !roll(issue_gap))) begin
        issue_busy = 1;
        iss_valid = 1;
        iss_data = word_a_of(cursor_issue);
      end
    end
    fire = issue_busy && iss_ready === 1'b1;
  endtask

  task automatic drive_ready();
    bit low;
    case (ready_mode)
      READY_LOW: low = 1;
      READY_HIGH: low = 0;
      READY_STRETCHES: begin
        if (ready_stretch == 0) begin
          ready_stretch = rdo_ready ? -(50 + int'(next_random() % 150)) : 20 + int'(next_random() % 80);
        end
        low = ready_stretch < 0;
        ready_stretch += ready_stretch < 0 ? 1 : -1;
      end
      default: low = roll(ready_low_percent);
    endcase
    rdo_ready = !low;
    if (low) begin
      last_ready_low_edge = core_edge;
    end
  endtask

  // a reset pin is never moved within 5 ps of an edge of either clock, because Verilator was seen to lose
  // the clock edge that coincided with a pin change
  function automatic real clear_of_edges(real delay_ns);
    real moment;
    real core_phase;
    real cfg_phase;
    moment = $realtime + delay_ns;
    for (int attempt = 0; attempt < 8; attempt++) begin
      core_phase = moment - core_period_ns / 2.0 * $floor(moment / (core_period_ns / 2.0));
      cfg_phase = (moment - CFG_START_NS) - CFG_PERIOD_NS / 2.0 * $floor((moment - CFG_START_NS) / (CFG_PERIOD_NS / 2.0));
      if (core_phase > 0.005 && core_period_ns / 2.0 - core_phase > 0.005
          && cfg_phase > 0.005 && CFG_PERIOD_NS / 2.0 - cfg_phase > 0.005) begin
        break;
      end
      moment += 0.011;
    end
    return moment - $realtime;
  endfunction

  task automatic start_core_reset(int index);
    logic [63:0] settings;
    settings = word_b_of(index);
    core_reset_active = 1;
    core_pin_released = 0;
    core_resets++;
    fork
      begin
        repeat (int'(settings[15:0])) @(posedge core_clk);
        @(posedge core_clk);
        #(clear_of_edges(real'(settings[23:16]) / 256.0 * core_period_ns) * 1ns);
        core_rst_n = 0;
        repeat (int'(settings[39:24])) @(posedge core_clk);
        #(clear_of_edges(real'(settings[47:40]) / 256.0 * core_period_ns) * 1ns);
        core_rst_n = 1;
        core_pin_released = 1;
      end
    join_none
  endtask

  task automatic start_cfg_reset(int index);
    logic [63:0] settings;
    settings = word_b_of(index);
    cfg_reset_active = 1;
    cfg_pin_released = 0;
    cfg_resets++;
    cfg_reset_expect_progress = flags_of(index)[0];
    fork
      begin
        repeat (int'(settings[15:0])) @(posedge cfg_clk);
        @(posedge cfg_clk);
        #(clear_of_edges(real'(settings[23:16]) / 256.0 * CFG_PERIOD_NS) * 1ns);
        cfg_rst_n = 0;
        cfg_reset_pin_time = $realtime;
        cfg_reset_progress_start = completed_count + issued_count + fills_accepted + readouts_returned;
        cfg_reset_work_outstanding = issued_count != retired_count || pending_readout.size() != 0;
        repeat (int'(settings[39:24])) @(posedge cfg_clk);
        #(clear_of_edges(real'(settings[47:40]) / 256.0 * CFG_PERIOD_NS) * 1ns);
        cfg_rst_n = 1;
        cfg_pin_released = 1;
      end
    join_none
  endtask

  // with test_mode high each pin reaches its logic without the synchronizer, so the ports close at once
  task automatic start_test_mode_reset(int index);
    logic [63:0] settings;
    settings = word_b_of(index);
    test_mode_reset_done = 0;
    if (settings[16]) begin
      core_reset_active = 1;
      core_pin_released = 0;
      core_resets++;
    end
    if (settings[17]) begin
      cfg_resets++;
    end
    fork
      begin
        test_mode = 1;
        @(posedge core_clk);
        #(clear_of_edges(core_period_ns * 0.3) * 1ns);
        if (settings[16]) begin
          core_rst_n = 0;
        end
        if (settings[17]) begin
          cfg_rst_n = 0;
          cfg_reset_pin_time = $realtime;
        end
        #(core_period_ns * 0.1 * 1ns);
        if (settings[16] && (iss_ready !== 1'b0 || fill_ready !== 1'b0 || rdo_req_ready !== 1'b0)) begin
          report_error("core ports still open after the core pin fell in test mode");
        end
        repeat (int'(settings[15:0])) @(posedge core_clk);
        #(clear_of_edges(core_period_ns * 0.3) * 1ns);
        if (settings[16]) begin
          core_rst_n = 1;
          core_pin_released = 1;
        end
        if (settings[17]) begin
          cfg_rst_n = 1;
          repeat (4) @(posedge cfg_clk);
        end
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        test_mode = 0;
        test_mode_reset_done = 1;
      end
    join_none
  endtask

  task automatic control_step();
    logic [7:0] kind;
    logic [63:0] settings;
    while (control_cursor <= record_count) begin
      kind = kind_of(control_cursor);
      settings = word_b_of(control_cursor);
      case (kind)
        KIND_CONFIG: begin
          issue_gap = int'(settings[7:0]);
          fill_gap = int'(settings[15:8]);
          readout_gap = int'(settings[23:16]);
          ready_low_percent = int'(settings[31:24]);
          ready_mode = int'(settings[39:32]);
          csr_gap = int'(settings[47:40]);
          ready_stretch = 0;
          advance_control();
        end
        KIND_WAIT: begin
          if (control_state == 0) begin
            control_state = 1;
            wait_left = int'(settings[15:0]);
          end
          if (wait_left > 0) begin
            wait_left--;
            return;
          end
          advance_control();
        end
        KIND_BARRIER: begin
          if (!all_done(control_cursor)) begin
            quiet_cycles = 0;
            return;
          end
          if (quiet_cycles < int'(settings[15:0])) begin
            quiet_cycles++;
            return;
          end
          quiet_cycles = 0;
          advance_control();
        end
        KIND_ISSUE: begin
          if (control_state == 0) begin
            if (!all_done(control_cursor)) begin
              quiet_cycles = 0;
              return;
            end
            if (quiet_cycles < ISOLATED_QUIET && !has_flag(control_cursor, FLAG_IMMEDIATE)) begin
              quiet_cycles++;
              return;
            end
            quiet_cycles = 0;
            isolated_release = control_cursor;
            isolated_sequence = issued_count;
            control_state = 1;
            return;
          end
          if (retired_count <= isolated_sequence) begin
            return;
          end
          isolated_release = -1;
          advance_control();
        end
        KIND_CORE_RESET: begin
          if (control_state == 0) begin
            if (!core_records_done(control_cursor) || core_reset_active || cfg_reset_active) begin
              return;
            end
            control_state = 1;
            drops_at_start = core_drops;
            start_core_reset(control_cursor);
            return;
          end
          if (core_drops == drops_at_start) begin
            return;
          end
          advance_control();
        end
        KIND_TEST_MODE_RESET: begin
          if (control_state == 0) begin
            if (!all_done(control_cursor)) begin
              return;
            end
            control_state = 1;
            start_test_mode_reset(control_cursor);
            return;
          end
          if (!test_mode_reset_done) begin
            return;
          end
          core_reset_active = 0;
          advance_control();
        end
        KIND_CFG_RESET: begin
          if (control_state == 0) begin
            if (!csr_records_started(control_cursor) || core_reset_active || cfg_reset_active) begin
              return;
            end
            control_state = 1;
            drops_at_start = cfg_drops;
            start_cfg_reset(control_cursor);
            return;
          end
          if (cfg_drops == drops_at_start) begin
            return;
          end
          advance_control();
        end
        default: begin
          if (all_done(control_cursor) && !finished) begin
            finish_run();
          end
          return;
        end
      endcase
    end
  endtask

  task automatic core_step();
    bit readout_fire;
    bit fill_fire;
    bit issue_fire;
    bit entered_reset;
    int number;
    core_edge++;

    // reset state at the coming edge
    entered_reset = !core_pin_history[1] && !core_in_reset;
    core_in_reset = !core_pin_history[1];
    if (!core_in_reset && !core_checks_on) begin
      core_checks_on = 1;
    end
    if (entered_reset && core_checks_on) begin
      core_drop();
    end
    if (core_pin_history == 2'b01 && core_checks_on) begin
      core_open_edge = core_edge + 1;
      core_first_accept_pending = 1;
    end
    if (core_reset_active && core_pin_released && core_pin_history == 2'b11 && core_edge >= core_open_edge) begin
      core_reset_active = 0;
    end
    check_core_outputs();
    if (!bench_started) begin
      return;
    end

    // outputs sampled at the coming edge
    if (cmp_valid === 1'b1 && !core_in_reset) begin
      take_completion();
    end
    if (issued_count != retired_count) begin
      stall_cycles++;
    end
    // a fill that waits on a stalled store path may hold fill_ready low for longer
    if (!core_in_reset && core_edge > core_open_edge) begin
      if (fill_ready !== 1'b1 && last_ready_low_edge >= core_edge - 1) begin
        fill_ready_low_run = 0;
      end else if (fill_ready !== 1'b1) begin
        fill_ready_low_run++;
        if (fill_ready_low_run > fill_ready_low_max) begin
          fill_ready_low_max = fill_ready_low_run;
        end
        if (fill_ready_low_run == FILL_READY_BOUND + 1) begin
          report_error($sformatf("fill_ready low for more than %0d cycles", FILL_READY_BOUND));
        end
      end else begin
        fill_ready_low_run = 0;
      end
    end

    // a fill may hold dispatch only once it has waited eight cycles, and a one-beat instruction
    // completes six cycles after dispatch, so the stream that writes its bank keeps completing one
    // instruction a cycle through the fourteenth edge. The check stops one edge short of that.
    if (core_edge <= hold_check_until && cmp_valid !== 1'b1 && !core_in_reset) begin
      report_error($sformatf("no completion at edge %0d, %0d cycles after a fill was accepted in a bank that the instructions write",
                             core_edge, core_edge - hold_check_fill_edge));
      hold_check_until = 0;
    end

    // what the bench gives at the coming edge
    control_step();
    drive_ready();
    if (rdo_valid === 1'b1 && rdo_ready && !core_in_reset) begin
      take_readout();
    end
    drive_readout(readout_fire);
    drive_fill(readout_fire, fill_fire);
    drive_issue(fill_fire, readout_fire, issue_fire);

    if (core_in_reset) begin
      readout_fire = 0;
      fill_fire = 0;
      issue_fire = 0;
    end
    if ((readout_fire || fill_fire || issue_fire) && core_first_accept_pending) begin
      core_first_accept_pending = 0;
      $display("core reset %0d: first transfer accepted %0d edges after the logic left reset",
               core_drops, core_edge - core_open_edge + 1);
    end

    if (readout_fire) begin
      pending_readout.push_back(cursor_readout);
      pending_readout_edge.push_back(core_edge);
      readouts_accepted++;
      readout_busy = 0;
      cursor_readout++;
      progress_edge = core_edge;
    end
    if (fill_fire) begin
      if (has_flag(cursor_fill, FLAG_SAME_EDGE)
          && !(readout_fire && need_readouts_of(cursor_fill) == readouts_accepted)) begin
        report_error($sformatf("fill record %0d was not accepted on the edge of its read-out", cursor_fill));
      end
      fills_accepted++;
      if (has_flag(cursor_fill, FLAG_HOLD_CHECK)) begin
        hold_check_fill_edge = core_edge;
        hold_check_until = core_edge + FILL_HOLD_CYCLES + DISPATCH_TO_COMPLETION - 1;
      end
      if (has_flag(cursor_fill, FLAG_RATE_START)) begin
        fill_rate_start_edge = core_edge;
        fill_rate_start_count = fills_accepted;
        fill_rate_minimum = int'(word_b_of(cursor_fill)[63:48]);
      end
      if (has_flag(cursor_fill, FLAG_RATE_END)) begin
        report_fill_rate();
      end
      fill_busy = 0;
      cursor_fill++;
      progress_edge = core_edge;
    end
    if (issue_fire) begin
      number = issued_count;
      if (number >= INSTRUCTIONS) begin
        report_error("too many instructions for the bench's tables");
        finish_run();
      end
      instruction_record[number] = cursor_issue;
      instruction_accept_edge[number] = core_edge;
      instruction_accept_time[number] = $realtime + core_period_ns / 2.0;
      instruction_complete_time[number] = NEVER;
      instruction_dropped[number] = 0;
      pending_completion.push_back(number);
      issued_count++;
      issue_busy = 0;
      cursor_issue++;
      progress_edge = core_edge;
    end

    if (core_edge - progress_edge > STALL_LIMIT) begin
      report_error($sformatf("no progress for %0d cycles: control record %0d, cursors issue %0d fill %0d read-out %0d csr %0d, %0d instructions and %0d read-outs outstanding",
                             STALL_LIMIT, control_cursor, cursor_issue, cursor_fill, cursor_readout, cursor_csr,
                             issued_count - retired_count, pending_readout.size()));
      finish_run();
    end
  endtask

  task automatic report_fill_rate();
    real rate;
    rate = real'(fills_accepted - fill_rate_start_count) / real'(core_edge - fill_rate_start_edge);
    $display("fill rate %0.3f quads a cycle", rate);
    fill_rate_min = fill_rate_seen && fill_rate_min < rate ? fill_rate_min : rate;
    fill_rate_seen = 1;
    if (rate * 1000.0 < real'(fill_rate_minimum) - 0.5) begin
      report_error($sformatf("fill rate %0.3f below %0.3f", rate, fill_rate_minimum / 1000.0));
    end
  endtask

  // register port, at the falling edge of cfg_clk

  function automatic bit csr_ready_now(int index);
    logic [63:0] settings;
    logic [7:0] flags;
    settings = word_b_of(index);
    flags = flags_of(index);
    if (int'(settings[63:48]) > issued_count || need_retired_of(index) > retired_count) begin
      return 0;
    end
    if (((flags & (FLAG_IN_CORE_RESET | FLAG_DURING_CORE_RESET)) != 0) && !(core_in_reset || core_rst_n === 1'b0)) begin
      return 0;
    end
    return 1;
  endfunction

  task automatic csr_start(int index);
    logic [63:0] settings;
    settings = word_b_of(index);
    csr_busy = 1;
    csr_req = 1;
    csr_we = kind_of(index) == KIND_CSR_WRITE;
    csr_addr = settings[7:0];
    csr_wdata = word_a_of(index)[31:0];
    csr_start_edge = cfg_edge;
    csr_seen_edge = cfg_edge;
    csr_start_time = $realtime;
    csr_start_drops = core_drops;
    csr_change = -1;
    if (csr_we && settings[7:0] == ADDRESS_CTRL) begin
      csr_change = add_ctrl_change($realtime, ctrl_value, word_a_of(index)[1:0]);
    end
  endtask

  task automatic csr_check_read(int index);
    logic [7:0] address;
    logic [31:0] expected;
    int issued_minimum;
    int issued_maximum;
    int skipped_minimum;
    int skipped_maximum;
    int instructions;
    int minimum;
    int maximum;
    int unused;
    int lower_first;
    bit quiet;
    address = word_b_of(index)[7:0];
    expected = LANES == 4 ? word_a_of(index)[63:32] : word_a_of(index)[31:0];
    if ($isunknown(csr_rdata)) begin
      report_error($sformatf("register 0x%02h read as unknown", address));
      return;
    end
    if (has_flag(index, FLAG_EXACT) && csr_rdata !== expected) begin
      report_error($sformatf("register 0x%02h read 0x%08h, expected 0x%08h", address, csr_rdata, expected));
    end
    if (address != ADDRESS_ISSUED && address != ADDRESS_SKIPPED && address != ADDRESS_STALLED) begin
      return;
    end

    // a snapshot may come from before or after a core reset during the transfer
    quiet = issued_count == retired_count && csr_start_drops == core_drops
         && instruction_count_at_start == issued_count && outstanding_at_start == 0;
    if (csr_start_drops != core_drops) begin
      counter_bounds(previous_epoch_first, epoch_first, csr_start_time, $realtime, 0,
                     minimum, issued_maximum, unused, skipped_maximum, instructions);
      counter_bounds(epoch_first, issued_count, csr_start_time, $realtime, 0,
                     minimum, maximum, unused, skipped_minimum, instructions);
      issued_maximum = maximum > issued_maximum ? maximum : issued_maximum;
      skipped_maximum = skipped_minimum > skipped_maximum ? skipped_minimum : skipped_maximum;
      issued_minimum = 0;
      skipped_minimum = 0;
    end else begin
      counter_bounds(epoch_first, issued_count, csr_start_time, $realtime, 1,
                     issued_minimum, unused, skipped_minimum, unused, instructions);
      counter_bounds(epoch_first, issued_count, csr_start_time, $realtime, 0,
                     unused, issued_maximum, unused, skipped_maximum, instructions);
    end

    case (address)
      ADDRESS_ISSUED: begin
        if (csr_rdata < issued_minimum || csr_rdata > issued_maximum) begin
          report_error($sformatf("BEATS_ISSUED read %0d, expected %0d to %0d", csr_rdata, issued_minimum, issued_maximum));
        end
        issued_snapshot = csr_rdata;
        issued_snapshot_instructions = issued_count - epoch_first;
        issued_snapshot_valid = quiet;
      end
      ADDRESS_SKIPPED: begin
        if (csr_rdata < skipped_minimum || csr_rdata > skipped_maximum) begin
          report_error($sformatf("BEATS_SKIPPED read %0d, expected %0d to %0d", csr_rdata, skipped_minimum, skipped_maximum));
        end
        if (quiet && issued_snapshot_valid && issued_snapshot_instructions == issued_count - epoch_first) begin
          if (issued_snapshot + csr_rdata != BEATS_PER_WAVE * issued_snapshot_instructions) begin
            report_error($sformatf("BEATS_ISSUED %0d plus BEATS_SKIPPED %0d is not %0d times %0d instructions",
                                   issued_snapshot, csr_rdata, BEATS_PER_WAVE, issued_snapshot_instructions));
          end
          identity_checks++;
        end
        issued_snapshot_valid = 0;
      end
      default: begin
        maximum = stall_cycles;
        if (csr_start_drops != core_drops) begin
          maximum = previous_stall_cycles > maximum ? previous_stall_cycles : maximum;
        end
        if (csr_rdata > maximum) begin
          report_error($sformatf("BEATS_STALLED read %0d, more than the %0d cycles with work outstanding", csr_rdata, maximum));
        end
        if (has_flag(index, FLAG_NONZERO) && csr_rdata == 0) begin
          report_error("BEATS_STALLED read 0 after a stream that runs out of collector entries");
        end
      end
    endcase
  endtask

  task automatic cfg_step();
    bit entered_reset;
    int index;
    logic [7:0] address;
    cfg_edge++;
    entered_reset = !cfg_pin_history[1] && !cfg_in_reset;
    cfg_in_reset = !cfg_pin_history[1];
    if (!cfg_in_reset && !cfg_checks_on) begin
      cfg_checks_on = 1;
    end
    if (cfg_pin_history == 2'b01 && cfg_checks_on) begin
      cfg_open_edge = cfg_edge + 1;
    end
    if (cfg_checks_on && $isunknown(csr_ack)) begin
      report_error("csr_ack unknown");
    end
    if (cfg_checks_on && cfg_in_reset && csr_ack === 1'b1) begin
      report_error("csr_ack high while the register-port logic is in reset");
    end
    if (!bench_started) begin
      return;
    end

    // the transfer that completed at the last edge
    if (csr_completing) begin
      csr_completing = 0;
      csr_busy = 0;
      cursor_csr++;
      if (csr_ack === 1'b1) begin
        report_error("csr_ack high for more than one cycle");
      end
    end

    if (entered_reset) begin
      cfg_drops++;
      if (csr_busy) begin
        $display("register-port transfer of record %0d dropped by the register-port reset", cursor_csr);
        csr_busy = 0;
        csr_req = 0;
        cursor_csr++;
        if (csr_change >= 0) begin
          ctrl_change_end[csr_change] = $realtime + 2.0 * CFG_PERIOD_NS + 6.0 * core_period_ns;
        end
      end
      void'(add_ctrl_change(cfg_reset_pin_time, ctrl_value, 2'b11));
      ctrl_change_end[ctrl_change_count - 1] = $realtime + 2.0 * CFG_PERIOD_NS + 6.0 * core_period_ns;
      ctrl_value = 2'b11;
    end
    if (cfg_reset_active && cfg_pin_released && cfg_pin_history == 2'b11 && cfg_edge >= cfg_open_edge) begin
      cfg_reset_active = 0;
      if (cfg_reset_expect_progress && cfg_reset_work_outstanding
          && completed_count + issued_count + fills_accepted + readouts_returned == cfg_reset_progress_start) begin
        report_error($sformatf("core traffic stood still during the register-port reset (from %0.1f ns, %0d outstanding)", cfg_reset_pin_time, issued_count - retired_count));
      end
    end
    if (csr_ack === 1'b1 && csr_req !== 1'b1) begin
      report_error("csr_ack high while csr_req is low");
    end

    // the transfer completes at the coming edge, and its fields stay until then
    if (csr_busy && csr_ack === 1'b1 && !cfg_in_reset) begin
      index = cursor_csr;
      address = word_b_of(index)[7:0];
      csr_completing = 1;
      csr_transfers++;
      progress_edge = core_edge;
      if (kind_of(index) == KIND_CSR_READ) begin
        csr_check_read(index);
        if (address == ADDRESS_REVISION) begin
          count_revision_read();
        end
      end else if (address == ADDRESS_CTRL) begin
        ctrl_value = word_a_of(index)[1:0];
      end
      if (csr_change >= 0) begin
        ctrl_change_end[csr_change] = $realtime + 6.0 * core_period_ns;
      end
      if (address != ADDRESS_ISSUED && address != ADDRESS_SKIPPED && address != ADDRESS_STALLED
          && cfg_edge != csr_seen_edge + 1 && cfg_edge > cfg_open_edge + 2 && csr_seen_edge > cfg_open_edge) begin
        report_error($sformatf("register 0x%02h acknowledged %0d cycles after the request was seen, expected 1",
                               address, cfg_edge - csr_seen_edge));
      end
      if (has_flag(index, FLAG_DURING_CORE_RESET) && !(core_in_reset || core_rst_n === 1'b0)) begin
        report_error("register-port transfer did not complete while the core was in reset");
      end
      return;
    end
    if (csr_busy && cfg_in_reset) begin
      csr_seen_edge = cfg_edge;
    end

    // next transfer, sometimes with csr_req held high
    if (!csr_busy) begin
      seek_csr();
      if (cursor_csr < csr_limit && csr_ready_now(cursor_csr) && !roll(csr_gap) && (csr_req !== 1'b1 || roll(50))) begin
        instruction_count_at_start = issued_count;
        fills_at_start = fills_accepted;
        outstanding_at_start = issued_count - retired_count;
        csr_start(cursor_csr);
      end else begin
        csr_req = 0;
      end
    end

    if (csr_busy && !cfg_in_reset && !core_in_reset && cfg_edge - csr_start_edge > 400 && !csr_waited) begin
      csr_waited = 1;
      report_error($sformatf("register-port transfer of record %0d not acknowledged in 400 cycles", cursor_csr));
    end
    if (!csr_busy) begin
      csr_waited = 0;
    end
  endtask

  // reads of REVISION in mid-traffic or during a core reset
  task automatic count_revision_read();
    revision_reads++;
    if (issued_count != retired_count && pending_readout.size() != 0 && (fill_busy || fills_accepted != fills_at_start)) begin
      revision_reads_in_traffic++;
    end
    if (core_in_reset || core_rst_n === 1'b0) begin
      revision_reads_in_core_reset++;
    end
  endtask

  task automatic seek_csr();
    while (cursor_csr < csr_limit && kind_of(cursor_csr) != KIND_CSR_WRITE && kind_of(cursor_csr) != KIND_CSR_READ) begin
      cursor_csr++;
    end
  endtask

  // end of run

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("%0d instructions completed (%0d dropped by resets), %0d fills, %0d read-outs checked, %0d register transfers",
             completed_count, retired_count - completed_count, fills_accepted, readouts_returned, csr_transfers);
    $display("%0d core resets, %0d register-port resets, %0d counter identity checks, %0d isolated instructions timed",
             core_resets, cfg_resets, identity_checks, isolated_measured);
    $display("%0d reads of REVISION, %0d with instructions, read-outs and a fill in flight, %0d during a core reset",
             revision_reads, revision_reads_in_traffic, revision_reads_in_core_reset);
    $display("longest read-out wait with rdo_ready high %0d cycles, longest fill_ready low %0d cycles",
             readout_wait_max, fill_ready_low_max);
    if (error_count == 0 && control_cursor < record_count && kind_of(control_cursor) != KIND_END) begin
      report_error("run ended before the end of its cases");
    end
    if (!window_done) begin
      error_count++;
      $display("error: no beat-rate window was measured");
    end else begin
      $display("FIGURE beat_rate %0.3f", window_rate);
      $display("FIGURE window_start_ns %0.1f", window_start_ns);
      $display("FIGURE window_end_ns %0.1f", window_end_ns);
    end
    if (isolated_measured == 0) begin
      error_count++;
      $display("error: no isolated instruction was timed");
    end else begin
      $display("FIGURE writeback_cycles %0d", writeback_max);
    end
    if (fill_rate_seen) begin
      $display("FIGURE fill_rate %0.3f", fill_rate_min);
    end
    if (readout_rate_seen) begin
      $display("FIGURE readout_rate %0.3f", readout_rate_min);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // start

  initial begin
    string path;
    core_clk = 0;
    cfg_clk = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    iss_valid = 0;
    iss_data = '0;
    fill_valid = 0;
    fill_wave = '0;
    fill_reg = '0;
    fill_quad = '0;
    fill_data = '0;
    rdo_req_valid = 0;
    rdo_req_wave = '0;
    rdo_req_reg = '0;
    rdo_req_quad = '0;
    rdo_ready = 1;
    csr_req = 0;
    csr_we = 0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E3779B9 ^ seed;
    void'(next_random());
    path = test_name == "random" ? $sformatf("%s/random_%0d.hex", `CASE_DIR, seed) : $sformatf("%s/%s.hex", `CASE_DIR, test_name);

    for (int index = 0; index < RECORDS; index++) begin
      records[index] = {8'hFF, 184'd0};
    end
    $readmemh(path, records);
    record_count = 0;
    while (record_count < RECORDS && kind_of(record_count) != KIND_END && kind_of(record_count) != 8'hFF) begin
      record_count++;
    end
    $display("test %s, seed %0d, LANES %0d, core_clk %0.3f ns, %0d records from %s",
             test_name, seed, LANES, core_period_ns, record_count, path);
    if (record_count == 0 || record_count == RECORDS || kind_of(record_count) != KIND_END) begin
      $display("error: case file %s is missing, empty or has no end record", path);
      $display("BENCH FAIL");
      $finish;
    end
    while (control_cursor < record_count && !is_control(control_cursor)) begin
      control_cursor++;
    end
    update_limits();

    fork
      forever begin
        #(core_period_ns / 2.0 * 1ns);
        core_clk = ~core_clk;
      end
      begin
        #(CFG_START_NS * 1ns);
        forever begin
          #(CFG_PERIOD_NS / 2.0 * 1ns);
          cfg_clk = ~cfg_clk;
        end
      end
    join_none

    // both resets from the start, released at unrelated phases
    repeat (12) @(posedge core_clk);
    #(clear_of_edges(core_period_ns * 0.3) * 1ns);
    core_rst_n = 1;
    repeat (3) @(posedge cfg_clk);
    #(clear_of_edges(CFG_PERIOD_NS * 0.6) * 1ns);
    cfg_rst_n = 1;
    repeat (4) @(posedge cfg_clk);
    repeat (4) @(posedge core_clk);
    bench_started = 1;
    progress_edge = core_edge;
  end

  always @(negedge core_clk) begin
    if (!finished) begin
      core_step();
    end
  end

  always @(negedge cfg_clk) begin
    if (!finished) begin
      cfg_step();
    end
  end

endmodule
