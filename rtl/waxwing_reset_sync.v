// Reset synchronizer, assertion and release both on clk
module waxwing_reset_sync (
  input  clk,
  input  reset_n_pin,
  input  scan_mode,
  output reset
);

  reg stage1_n;
  reg stage2_n;

  // The pin is asynchronous, so these two flops are the only ones without a reset and stay out of the scan chains.
  always @(posedge clk) begin
    stage1_n <= reset_n_pin;
    stage2_n <= stage1_n;
  end

  // Test modes drive the reset pin straight to the flops
  assign reset = scan_mode ? ~reset_n_pin : ~stage2_n;

endmodule
