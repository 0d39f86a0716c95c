// 128 x 64 register-file macro wrapper, one read and one write port on clk
module waxwing_sram (
  input         clk,
  input         write_enable,
  input  [6:0]  write_address,
  input  [63:0] write_data,
  input         read_enable,
  input  [6:0]  read_address,
  output [63:0] read_data
);

  // Write mask tied high, every write is a full word
  fakeregfile_128x64 macro (
    .rclk(clk),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(64'hFFFF_FFFF_FFFF_FFFF),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
