// Read-return bus stages

module dsch_readbus (
  input  wire         clk_dp,
  input  wire         rst,
  input  wire         rbi_valid,
  input  wire [271:0] rbi_data,
  output wire         rbo_valid,
  output wire [271:0] rbo_data
);

  reg         south_valid;
  reg [271:0] south_data;
  reg         north_valid;
  reg [271:0] north_data;

  // Sample the bus, dropping words in reset
  always @(posedge clk_dp) begin
    if (rst)
      south_valid <= 1'b0;
    else
      south_valid <= rbi_valid;
  end

  always @(posedge clk_dp) begin
    if (rbi_valid)
      south_data <= rbi_data;
  end

  // Drive the bus out
  always @(posedge clk_dp) begin
    if (rst)
      north_valid <= 1'b0;
    else
      north_valid <= south_valid;
  end

  // Hold rbo_data in reset, since rbo_valid is already low there
  always @(posedge clk_dp) begin
    if (south_valid && !rst)
      north_data <= south_data;
  end

  assign rbo_valid = north_valid & ~rst;
  assign rbo_data = north_data;

endmodule
