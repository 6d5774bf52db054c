module eu_readout #(
  localparam int DEPTH = 2,
  localparam int FILL_DEPTH = 2,
  localparam int BUFFER = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     request_valid,
  input  logic [2:0]               request_wave,
  input  logic [4:0]               request_reg,
  input  logic [2:0]               request_quad,
  output logic                     ready,

  input  logic [FILL_DEPTH-1:0]    fill_entry_valid,
  input  logic [11*FILL_DEPTH-1:0] fill_entry_row,
  input  logic                     fill_grant,
  input  logic                     fill_head_slot,

  output logic                     request,
  output logic                     starving,
  output logic [7:0]               bank,
  output logic [7:0]               address,
  input  logic                     grant,

  input  logic                     data_valid,
  input  logic [63:0]              data,

  output logic                     out_valid,
  output logic [63:0]              out_data,
  input  logic                     out_ready,

  output logic [DEPTH-1:0]         entry_valid,
  output logic [11*DEPTH-1:0]      entry_row,
  output logic                     head_slot,
  output logic                     accept,
  output logic                     accept_slot,
  output logic [10:0]              accept_row
);

  // requests not yet read
  logic [10:0]           row [DEPTH];
  logic [7:0]            row_bank [DEPTH];
  logic [FILL_DEPTH-1:0] blocked [DEPTH];
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic [3:0]            wait_cycles;
  logic [2:0]            credits;
  logic [7:0]            accept_bank;
  logic                  advance;

  assign accept = request_valid && ready && rst_n;
  assign accept_slot = write_pointer;
  assign accept_row = {request_wave, request_reg, request_quad};
  assign count_next = count + {1'b0, accept} - {1'b0, grant};

  always_comb begin
    logic [15:0] doubled;
    doubled = {8'd1 << request_quad, 8'd1 << request_quad} << request_reg[2:0];
    accept_bank = doubled[15:8];
  end

  // queue
  // a read-out waits for every fill of its row accepted before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      ready <= 1'b1;
      wait_cycles <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i] <= 1'b0;
        blocked[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (fill_grant) begin
          blocked[i][fill_head_slot] <= 1'b0;
        end
      end
      if (grant) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      if (accept) begin
        entry_valid[write_pointer] <= 1'b1;
        for (int j = 0; j < FILL_DEPTH; j++) begin
          blocked[write_pointer][j] <= fill_entry_valid[j] && fill_entry_row[11*j +: 11] == accept_row
                                       && !(fill_grant && fill_head_slot == 1'(j));
        end
        write_pointer <= !write_pointer;
      end
      count <= count_next;
      ready <= count_next != 2'(DEPTH);
      if (grant || !request) begin
        wait_cycles <= '0;
      end else if (!wait_cycles[3]) begin
        wait_cycles <= wait_cycles + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      row[write_pointer] <= accept_row;
      row_bank[write_pointer] <= accept_bank;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_row[11*i +: 11] = row[i];
    end
  end

  // head
  assign request = entry_valid[read_pointer] && blocked[read_pointer] == '0 && credits != 3'd0;
  assign starving = wait_cycles[3];
  assign bank = row_bank[read_pointer];
  assign address = row[read_pointer][10:3];
  assign head_slot = read_pointer;

  // output buffer
  logic [63:0] buffer [BUFFER];
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read;
  logic [2:0]  buffer_count;

  for (genvar i = 0; i < BUFFER; i++) begin : g_buffer
    logic        gated_clk;
    logic [63:0] value;

    eu_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_valid && buffer_write == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= data;
    end

    assign buffer[i] = value;
  end

  // pointers and credits
  // out_ready arrives late from the port, so it only steers muxes, and the credit of an entry
  // that leaves the buffer returns one cycle later
  logic       credit_return;
  logic [2:0] buffer_count_kept;
  logic [2:0] buffer_count_taken;

  assign advance = buffer_count != 3'd0 && (!out_valid || out_ready);
  assign buffer_count_kept = buffer_count + {2'd0, data_valid};
  assign buffer_count_taken = buffer_count_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      credits <= 3'(BUFFER);
      credit_return <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (data_valid) begin
        buffer_write <= (buffer_write == 3'(BUFFER - 1)) ? 3'd0 : buffer_write + 3'd1;
      end
      if (advance) begin
        buffer_read <= (buffer_read == 3'(BUFFER - 1)) ? 3'd0 : buffer_read + 3'd1;
      end
      buffer_count <= advance ? buffer_count_taken : buffer_count_kept;
      credit_return <= advance;
      credits <= credits - {2'd0, grant} + {2'd0, credit_return};
      if (advance) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= buffer[buffer_read];
    end
  end

endmodule
