// Simulation model of fakeram7_256x34

module fakeram7_256x34 (
  output reg  [33:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [33:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [33:0] mem [0:255];

  // Write the word, and read the old one at every enabled edge
  // The output is undefined after an edge without an enable, as in the kit's
  // own models, so that a late use of the data shows up as X.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {34{1'bx}};
  end

endmodule
