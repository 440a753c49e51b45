// Withdrawn macro case

module withdrawn_macro (
  input clk,
  input chip_enable,
  input write_enable,
  input [7:0] address,
  input [127:0] write_data,
  output [127:0] read_data
);

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
