// Behavioural model of the fakeram7_256x32 macro for simulation.
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] mem [0:255];

  // A write cycle also reads, and rd_out then takes the word as it was
  // before the write. With ce_in low, rd_out holds its last word. The kit's
  // own model ORs a write into the old word and drives X with ce_in low, so
  // it is not used.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
