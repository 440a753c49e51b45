// Payload memory

module dsch_regfile_128x64 (
  input  wire        clock,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data
);

  // Clock both ports together and write full words
  fakeregfile_128x64 u_macro (
    .wclk      (clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
