module eu_scoreboard (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        set_valid,
  input  logic [7:0]  set_row,
  input  logic        clear_valid,
  input  logic [7:0]  clear_row,

  input  logic [31:0] lookup_rows,
  output logic [3:0]  lookup_pending
);

  logic [255:0] pending;
  logic         setting;
  logic [7:0]   setting_row;

  // pending bits
  // a set lands one cycle late, to keep the pop off the enable of every bit, and the lookups
  // see it meanwhile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      setting <= 1'b0;
    end else begin
      setting <= set_valid;
      if (clear_valid) begin
        pending[clear_row] <= 1'b0;
      end
      if (setting) begin
        pending[setting_row] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    setting_row <= set_row;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lookup_pending[i] = pending[lookup_rows[8*i +: 8]] || (setting && setting_row == lookup_rows[8*i +: 8]);
    end
  end

endmodule
