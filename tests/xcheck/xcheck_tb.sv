module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 24;
  localparam int CHECKED_CYCLES = 256;
  localparam int READ_TIMEOUT = 200;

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

  albite_eu dut (.*);

  // core_clk at 1 ns and cfg_clk at 4 ns, started apart
  initial begin
    core_clk = 0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 0;
    #0.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // control outputs, sampled at each falling edge of core_clk once checking starts
  bit checking;
  int unknowns;
  int read_faults;
  string first_unknown;

  task automatic note(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      if (unknowns == 0) begin
        first_unknown = $sformatf("%s is %0b at %0.1f ns", name, value, $realtime);
        $error("%s", first_unknown);
      end
      unknowns++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      note("iss_ready", iss_ready);
      note("fill_ready", fill_ready);
      note("rdo_req_ready", rdo_req_ready);
      note("rdo_valid", rdo_valid);
      note("cmp_valid", cmp_valid);
      note("csr_ack", csr_ack);
      note("scan_out", scan_out);
      if (csr_ack === 1'b1) begin
        note("csr_rdata with csr_ack", csr_rdata);
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // one register-port read, with its data checked against the reset value
  task automatic register_read(logic [7:0] address, logic [31:0] expected);
    bit answered = 0;
    @(posedge cfg_clk);
    csr_req <= 1;
    csr_we <= 0;
    csr_addr <= address;
    for (int cycle = 0; cycle < READ_TIMEOUT && !answered; cycle++) begin
      @(posedge cfg_clk);
      if (csr_ack === 1'b1) begin
        answered = 1;
        $display("read 0x%02h: 0x%08h after %0d cfg_clk cycles, reset value 0x%08h", address, csr_rdata,
                 cycle + 1, expected);
        if (csr_rdata !== expected) begin
          $error("read 0x%02h gave 0x%08h, not 0x%08h", address, csr_rdata, expected);
          read_faults++;
        end
      end
    end
    csr_req <= 0;
    if (!answered) begin
      $error("read 0x%02h not acknowledged in %0d cfg_clk cycles", address, READ_TIMEOUT);
      read_faults++;
    end
  endtask

  initial begin
    checking = 0;
    unknowns = 0;
    read_faults = 0;

    // both resets asserted, every other input idle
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

    core_cycles(RESET_CYCLES);
    #0.2;
    core_rst_n = 1;
    cfg_rst_n = 1;
    $display("resets held %0d core_clk cycles, released at %0.1f ns", RESET_CYCLES, $realtime);
    checking = 1;
    core_cycles(CHECKED_CYCLES);
    $display("idle after release: %0d core_clk cycles, %0d unknown samples", CHECKED_CYCLES, unknowns);

    // an idle register-port read of CTRL and of each counter
    register_read(8'h00, 32'h3);
    register_read(8'h01, 32'h0);
    register_read(8'h02, 32'h0);
    register_read(8'h03, 32'h0);
    core_cycles(CHECKED_CYCLES);
    $display("after the reads: %0d more core_clk cycles, %0d unknown samples", CHECKED_CYCLES, unknowns);

    if (unknowns > 0) begin
      $display("CHECK reset_xcheck FAIL %0d unknown samples, first %s", unknowns, first_unknown);
    end else if (read_faults > 0) begin
      $display("CHECK reset_xcheck FAIL %0d register-port reads unanswered or wrong", read_faults);
    end else begin
      $display("CHECK reset_xcheck PASS");
    end
    $finish;
  end

endmodule
