module eu_lane_tb;

  localparam int LATENCY = 3;
  localparam int GAP_PERIOD = 100;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [1:0]  in_op;
  logic [15:0] in_a;
  logic [15:0] in_b;
  logic [15:0] in_c;
  logic        out_valid;
  logic [15:0] out_result;

  eu_lane u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_op      (in_op),
    .in_a       (in_a),
    .in_b       (in_b),
    .in_c       (in_c),
    .out_valid  (out_valid),
    .out_result (out_result)
  );

  int edge_count;
  int passed;
  int failed;
  int checking;

  logic [15:0] expected_result [$];
  int expected_edge [$];
  string expected_text [$];

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // outputs are compared at the falling edge, a half cycle after they change
  always @(negedge clk) begin
    if (checking != 0) begin
      if (out_valid === 1'b1) begin
        if (expected_result.size() == 0) begin
          $display("unexpected result %h at edge %0d", out_result, edge_count);
          failed++;
        end else begin
          if (out_result !== expected_result[0] || edge_count != expected_edge[0]) begin
            $display("%s: got %h at edge %0d, expected %h at edge %0d", expected_text[0],
                     out_result, edge_count, expected_result[0], expected_edge[0]);
            failed++;
          end else begin
            passed++;
          end
          void'(expected_result.pop_front());
          void'(expected_edge.pop_front());
          void'(expected_text.pop_front());
        end
      end else if (out_valid !== 1'b0) begin
        $display("out_valid is %b at edge %0d", out_valid, edge_count);
        failed++;
      end
    end
  end

  task automatic idle();
    in_valid = 1'b0;
    in_op = 2'bx;
    in_a = 16'hxxxx;
    in_b = 16'hxxxx;
    in_c = 16'hxxxx;
  endtask

  // drive at the falling edge, so the lane samples at the next rising edge
  task automatic issue(input logic [1:0] op, input logic [15:0] a, input logic [15:0] b,
                       input logic [15:0] c, input logic [15:0] result, input string text);
    in_valid = 1'b1;
    in_op = op;
    in_a = a;
    in_b = b;
    in_c = c;
    expected_result.push_back(result);
    expected_edge.push_back(edge_count + 1 + LATENCY);
    expected_text.push_back(text);
    @(negedge clk);
    idle();
  endtask

  task automatic drain();
    repeat (LATENCY + 2) @(negedge clk);
    if (expected_result.size() != 0) begin
      $display("%0d results missing, first %s", expected_result.size(), expected_text[0]);
      failed += expected_result.size();
      expected_result.delete();
      expected_edge.delete();
      expected_text.delete();
    end
  endtask

  string path;
  int file;
  string line;
  int fields;
  int line_number;
  int vectors;
  logic [3:0]  vector_op;
  logic [15:0] vector_a;
  logic [15:0] vector_b;
  logic [15:0] vector_c;
  logic [15:0] vector_result;
  logic [1:0]  kept_op [4];
  logic [15:0] kept_a [4];
  logic [15:0] kept_b [4];
  logic [15:0] kept_c [4];
  logic [15:0] kept_result [4];

  initial begin
    edge_count = 0;
    passed = 0;
    failed = 0;
    checking = 0;
    vectors = 0;
    idle();

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/lane_vectors.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      failed++;
    end

    // reset, then out_valid must be low
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    checking = 1;
    @(negedge clk);

    // vectors back to back, with short gaps that close and reopen every stage gate
    line_number = 0;
    while (file != 0 && !$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      if (line.len() == 0 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h", vector_op, vector_a, vector_b, vector_c, vector_result);
      if (fields != 5 || vector_op > 4'd3) begin
        $display("%s line %0d not understood: %s", path, line_number, line);
        failed++;
        continue;
      end
      if (vectors < 4) begin
        kept_op[vectors] = vector_op[1:0];
        kept_a[vectors] = vector_a;
        kept_b[vectors] = vector_b;
        kept_c[vectors] = vector_c;
        kept_result[vectors] = vector_result;
      end
      issue(vector_op[1:0], vector_a, vector_b, vector_c, vector_result,
            $sformatf("line %0d op %0d %h %h %h", line_number, vector_op, vector_a, vector_b, vector_c));
      vectors++;
      if (vectors % GAP_PERIOD == 0) begin
        repeat ((vectors / GAP_PERIOD) % 5) @(negedge clk);
      end
    end
    if (file != 0) begin
      $fclose(file);
    end
    if (file != 0 && vectors == 0) begin
      $display("no vectors in %s", path);
      failed++;
    end
    drain();

    // reset in mid-traffic drops the operations in flight
    if (vectors >= 4) begin
      for (int index = 0; index < 3; index++) begin
        in_valid = 1'b1;
        in_op = kept_op[index];
        in_a = kept_a[index];
        in_b = kept_b[index];
        in_c = kept_c[index];
        @(negedge clk);
      end
      idle();
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;

      // an operation in the first cycle after reset
      issue(kept_op[3], kept_a[3], kept_b[3], kept_c[3], kept_result[3], "first operation after reset");
      drain();
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane test failed");
    end
    $finish;
  end

endmodule
