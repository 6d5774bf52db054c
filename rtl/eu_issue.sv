module eu_issue #(
  localparam int FILL_DEPTH = 2,
  localparam int READOUT_DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       iss_valid,
  input  logic [63:0]                iss_data,
  output logic                       ready,

  input  logic                       pop,
  output logic                       head_valid,
  output logic                       head_clear,
  output logic [31:0]                head_mask,
  output logic [4:0]                 head_tag,
  output logic [2:0]                 head_wave,
  output logic [4:0]                 head_dst,
  output logic [4:0]                 head_src0,
  output logic [4:0]                 head_src1,
  output logic [4:0]                 head_src2,
  output logic [1:0]                 head_opcode,

  output logic [31:0]                lookup_rows,
  input  logic [3:0]                 lookup_pending,

  input  logic [FILL_DEPTH-1:0]      fill_valid,
  input  logic [8*FILL_DEPTH-1:0]    fill_rows,
  input  logic [READOUT_DEPTH-1:0]   readout_valid,
  input  logic [8*READOUT_DEPTH-1:0] readout_rows
);

  localparam int DEPTH = 4;

  logic [61:0] entries [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_kept;
  logic [2:0]  count_taken;
  logic        accept;
  logic [61:0] head;

  assign accept = iss_valid && ready && rst_n;
  assign count_kept = count + {2'b0, accept};
  assign count_taken = count_kept - 3'd1;

  // queue
  // pop comes late in the cycle, so it only steers muxes
  always_ff @(posedge clk) begin
    if (accept) begin
      entries[write_pointer] <= iss_data[61:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b1;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= pop ? count_taken : count_kept;
      ready <= pop || count_kept != 3'(DEPTH);
    end
  end

  // head copy
  // the oldest entry is kept in a register of its own, so that the hazard check starts at a flop
  always_ff @(posedge clk) begin
    if (count == 3'd0 || pop) begin
      head <= (count <= 3'd1) ? iss_data[61:0] : entries[read_pointer + 2'd1];
    end
  end

  // head fields
  assign head_valid = count != 3'd0;
  assign head_mask = head[31:0];
  assign head_tag = head[36:32];
  assign head_wave = head[39:37];
  assign head_dst = head[44:40];
  assign head_src0 = head[49:45];
  assign head_src1 = head[54:50];
  assign head_src2 = head[59:55];
  assign head_opcode = head[61:60];

  // hazards at the head
  logic reads_src2;
  logic live;
  logic pending_hit;
  logic fill_hit;
  logic readout_hit;

  assign reads_src2 = head_opcode == 2'd0;
  assign live = head_mask != 32'd0;

  assign lookup_rows = {head_wave, head_dst, head_wave, head_src2, head_wave, head_src1, head_wave, head_src0};
  assign pending_hit = lookup_pending[0] | lookup_pending[1] | (reads_src2 & lookup_pending[2]) | lookup_pending[3];

  always_comb begin
    fill_hit = 1'b0;
    for (int i = 0; i < FILL_DEPTH; i++) begin
      if (fill_valid[i] && fill_rows[8*i+5 +: 3] == head_wave) begin
        if (fill_rows[8*i +: 5] == head_src0 || fill_rows[8*i +: 5] == head_src1 || fill_rows[8*i +: 5] == head_dst) begin
          fill_hit = 1'b1;
        end
        if (reads_src2 && fill_rows[8*i +: 5] == head_src2) begin
          fill_hit = 1'b1;
        end
      end
    end
  end

  always_comb begin
    readout_hit = 1'b0;
    for (int i = 0; i < READOUT_DEPTH; i++) begin
      if (readout_valid[i] && readout_rows[8*i +: 8] == {head_wave, head_dst}) begin
        readout_hit = 1'b1;
      end
    end
  end

  // an instruction without live quads reads and writes nothing, so it never waits
  assign head_clear = !live || !(pending_hit || fill_hit || readout_hit);

endmodule
