// Header tag memory

module dsch_sram_256x34 (
  input  wire        clock,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [33:0] write_data,
  output wire [33:0] read_data
);

  fakeram7_256x34 u_macro (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
