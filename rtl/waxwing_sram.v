// 128 x 64 register-file macro wrapper, one read and one write port on clk
module waxwing_sram (
  input         clk,
  input         scan_enable,
  input         write_enable,
  input  [6:0]  write_address,
  input  [63:0] write_data,
  input         read_enable,
  input  [6:0]  read_address,
  output [63:0] read_data
);

  // Port clocks
  // The macro's Liberty charges every clock edge as an access, so each port is clocked only in a cycle that
  // reads or writes. Its read data is held while ren_in is low, so the stopped read clock changes nothing.
  wire read_clk;
  wire write_clk;

  waxwing_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_enable),
    .gated_clk(read_clk)
  );

  waxwing_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_enable),
    .gated_clk(write_clk)
  );

  // Write mask tied high, every write is a full word
  fakeregfile_128x64 macro (
    .rclk(read_clk),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(64'hFFFF_FFFF_FFFF_FFFF),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
