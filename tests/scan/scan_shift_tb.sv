module scan_shift_tb (
  output logic failed
);
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 128;
  localparam int LONGEST = longest_chain();
  localparam int EDGES = LONGEST + 2 * CHECKED_BITS;

  function automatic int longest_chain();
    int length = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > length) begin
        length = CHAIN_LENGTH[chain];
      end
    end
    return length;
  endfunction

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

  bit pattern [CHAINS][EDGES];
  bit observed [CHAINS][EDGES + 1];
  int edges [CHAINS];
  int cycle;
  bit cfg_pulse;

  initial begin
    // xorshift patterns, seeded apart for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state = 32'h9E3779B9 ^ (chain * 32'h01000193);
      for (int bit_index = 0; bit_index < EDGES; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end

    // shift mode, every other input idle
    core_clk = 0;
    cfg_clk = 0;
    core_rst_n = 1;
    cfg_rst_n = 1;
    scan_en = 1;
    test_mode = 1;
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
    rdo_ready = 0;
    csr_req = 0;
    csr_we = 0;
    csr_addr = '0;
    csr_wdata = '0;
    failed = 1;
    cycle = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      edges[chain] = 0;
      scan_in[chain] = pattern[chain][0];
    end

    // Both clocks run at 5 ns, but cfg_clk leaves out every fifth pulse, so
    // that a flop clocked apart from the rest of its chain breaks the pattern.
    // Inputs change and outputs are sampled at the falling edge.
    #2.5;
    while (!shifted()) begin
      cfg_pulse = (cycle % 5) != 4;
      core_clk = 1;
      cfg_clk = cfg_pulse;
      #2.5;
      core_clk = 0;
      cfg_clk = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((CHAIN_ON_CFG_CLK[chain] ? cfg_pulse : 1'b1) && edges[chain] < EDGES) begin
          edges[chain]++;
          observed[chain][edges[chain]] = scan_out[chain];
          if (edges[chain] < EDGES) begin
            scan_in[chain] = pattern[chain][edges[chain]];
          end
        end
      end
      #2.5;
      cycle++;
    end
    report();
  end

  function automatic bit shifted();
    foreach (edges[chain]) begin
      if (edges[chain] < EDGES) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // The delay is the edge count after which the output repeats the input,
  // searched over every delay that leaves CHECKED_BITS to compare.
  function automatic bit repeats(int chain, int delay, bit inverted);
    for (int edge_index = delay; edge_index <= EDGES; edge_index++) begin
      if (observed[chain][edge_index] != (pattern[chain][edge_index - delay] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic report();
    int misses = 0;
    $display("shift: core_clk and cfg_clk at 5 ns, scan_en = 1, test_mode = 1, %0d bits a chain", EDGES);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found = -1;
      bit found_inverted = 0;
      string verdict;
      for (int delay = 1; delay <= EDGES - CHECKED_BITS && found < 0; delay++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (found < 0 && repeats(chain, delay, inverted[0])) begin
            found = delay;
            found_inverted = inverted[0];
          end
        end
      end
      if (found == CHAIN_LENGTH[chain] && found_inverted == CHAIN_INVERTED[chain]) begin
        verdict = "ok";
      end else begin
        verdict = "MISS";
        misses++;
      end
      if (found < 0) begin
        $display("chain %2d  %s  listed %4d flops %s  pattern not seen in %0d cycles  %s",
                 chain, CHAIN_ON_CFG_CLK[chain] ? "cfg_clk " : "core_clk", CHAIN_LENGTH[chain],
                 CHAIN_INVERTED[chain] ? "inverted" : "true    ", EDGES, verdict);
      end else begin
        $display("chain %2d  %s  listed %4d flops %s  seen after %4d cycles %s  %s",
                 chain, CHAIN_ON_CFG_CLK[chain] ? "cfg_clk " : "core_clk", CHAIN_LENGTH[chain],
                 CHAIN_INVERTED[chain] ? "inverted" : "true    ", found,
                 found_inverted ? "inverted" : "true    ", verdict);
      end
    end
    failed = misses > 0;
    if (failed) begin
      $display("CHECK scan_shift FAIL %0d of %0d chains", misses, CHAINS);
    end else begin
      $display("CHECK scan_shift PASS");
    end
  endtask

endmodule
