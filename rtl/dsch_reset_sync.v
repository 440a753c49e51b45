// Reset synchronizer

module dsch_reset_sync (
  input  wire clock,
  input  wire reset_n,
  output wire reset
);

  reg sampled_n;
  reg synchronized_n;

  // Pass assertion and release through both flops
  always @(posedge clock) begin
    sampled_n <= reset_n;
    synchronized_n <= sampled_n;
  end

  assign reset = ~synchronized_n;

endmodule
