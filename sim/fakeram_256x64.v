// Simulation model of fakeram_256x64

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  // Write the word, and read the old one at every enabled edge
  // The output is undefined after an edge without an enable, as in the kit's
  // own models, so that a late use of the data shows up as X.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {64{1'bx}};
  end

endmodule
