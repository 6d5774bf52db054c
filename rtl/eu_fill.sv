module eu_fill #(
  localparam int DEPTH = 2,
  localparam int READOUT_DEPTH = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        fill_valid,
  input  logic [2:0]                  fill_wave,
  input  logic [4:0]                  fill_reg,
  input  logic [2:0]                  fill_quad,
  input  logic [63:0]                 fill_data,
  output logic                        ready,

  input  logic [READOUT_DEPTH-1:0]    readout_entry_valid,
  input  logic [11*READOUT_DEPTH-1:0] readout_entry_row,
  input  logic                        readout_accept,
  input  logic                        readout_accept_slot,
  input  logic [10:0]                 readout_accept_row,
  input  logic                        readout_grant,
  input  logic                        readout_head_slot,

  output logic                        request,
  output logic                        starving,
  output logic [7:0]                  bank,
  output logic [7:0]                  address,
  output logic [63:0]                 data,
  input  logic                        grant,

  output logic [DEPTH-1:0]            entry_valid,
  output logic [11*DEPTH-1:0]         entry_row,
  output logic                        head_slot
);

  logic [10:0]              row [DEPTH];
  logic [7:0]               row_bank [DEPTH];
  logic [63:0]              row_data [DEPTH];
  logic [READOUT_DEPTH-1:0] blocked [DEPTH];
  logic                     write_pointer;
  logic                     read_pointer;
  logic [1:0]               count;
  logic [1:0]               count_next;
  logic [3:0]               wait_cycles;
  logic                     accept;
  logic [10:0]              accept_row;
  logic [7:0]               accept_bank;

  assign accept = fill_valid && ready && rst_n;
  assign accept_row = {fill_wave, fill_reg, fill_quad};
  assign count_next = count + {1'b0, accept} - {1'b0, grant};

  always_comb begin
    logic [15:0] doubled;
    doubled = {8'd1 << fill_quad, 8'd1 << fill_quad} << fill_reg[2:0];
    accept_bank = doubled[15:8];
  end

  // queue
  // a fill waits for every read-out of its row accepted before it or at the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b1;
      wait_cycles <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i] <= 1'b0;
        blocked[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (readout_grant) begin
          blocked[i][readout_head_slot] <= 1'b0;
        end
      end
      if (grant) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 1'b1;
      end
      if (accept) begin
        entry_valid[write_pointer] <= 1'b1;
        for (int j = 0; j < READOUT_DEPTH; j++) begin
          blocked[write_pointer][j] <= (readout_entry_valid[j] && readout_entry_row[11*j +: 11] == accept_row
                                        && !(readout_grant && readout_head_slot == 1'(j)))
                                       || (readout_accept && readout_accept_slot == 1'(j) && readout_accept_row == accept_row);
        end
        write_pointer <= write_pointer + 1'b1;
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
      row_data[write_pointer] <= fill_data;
    end
  end

  // head
  assign request = entry_valid[read_pointer] && blocked[read_pointer] == '0;
  assign starving = wait_cycles[3];
  assign bank = row_bank[read_pointer];
  assign address = row[read_pointer][10:3];
  assign data = row_data[read_pointer];
  assign head_slot = read_pointer;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_row[11*i +: 11] = row[i];
    end
  end

endmodule
