// Scan shift test of the stitched waxwing netlist, every chain at once
`timescale 1ps/1ps

module scan_shift_tb;

  localparam PERIOD = 10000;
  localparam CHAINS = 16;
  localparam MAX_LENGTH = 4096;

  // Chain lengths and inversions, from the trace or the stitching report
  // Word 2i is the length of chain i and word 2i+1 its parity (1: scan_out is the complement).
  reg [31:0] chain_table [0:2*CHAINS-1];
  integer length [0:CHAINS-1];
  reg parity [0:CHAINS-1];

  reg tester_clock = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  waxwing dut (
    .clk(tester_clock),
    .axi_clk(tester_clock),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .req_valid(1'b0),
    .req_ready(),
    .req_header(96'd0),
    .req_data(512'd0),
    .rsp_valid(),
    .rsp_ready(1'b0),
    .rsp_header(),
    .rsp_data(),
    .egr_valid(),
    .egr_ready(1'b0),
    .egr_header(),
    .egr_data(),
    .ack_valid(1'b0),
    .ack_data(32'd0),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .scan_enable(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bits applied to each chain, newest in bit 0
  reg [MAX_LENGTH-1:0] history [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  integer applied = 0;
  integer cycles = 0;
  integer compared = 0;
  integer errors = 0;
  integer chain_errors [0:CHAINS-1];
  integer longest = 0;
  integer chain;
  reg expected;
  reg [1023:0] table_file;

  always #(PERIOD / 2) tester_clock = ~tester_clock;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL: no +chains=FILE given");
      $finish;
    end
    for (chain = 0; chain < 2 * CHAINS; chain = chain + 1)
      chain_table[chain] = 32'hFFFF_FFFF;
    $readmemh(table_file, chain_table);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = chain_table[2 * chain];
      parity[chain] = chain_table[2 * chain + 1][0];
      if (chain_table[2 * chain] == 32'hFFFF_FFFF || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d has no usable length in %0s", chain, table_file);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      history[chain] = {MAX_LENGTH{1'b0}};
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      chain_errors[chain] = 0;
    end
    cycles = 2 * longest + 64;
  end

  // Shift
  // Outputs are compared at the falling edge, before the next bit is applied, once a chain is full.
  always @(negedge tester_clock) begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (applied >= length[chain]) begin
        expected = history[chain][length[chain] - 1] ^ parity[chain];
        compared = compared + 1;
        if (scan_out[chain] !== expected) begin
          errors = errors + 1;
          chain_errors[chain] = chain_errors[chain] + 1;
          if (chain_errors[chain] <= 3)
            $display("scan: chain %0d shift %0d scan_out %b expected %b", chain, applied, scan_out[chain], expected);
        end
      end
    end

    if (applied == cycles) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (chain_errors[chain] != 0)
          $display("scan: chain %0d length %0d parity %0d: %0d mismatches", chain, length[chain], parity[chain],
                   chain_errors[chain]);
      if (errors == 0)
        $display("SCAN PASS: %0d chains shifted %0d cycles, %0d bits compared, longest chain %0d",
                 CHAINS, cycles, compared, longest);
      else
        $display("SCAN FAIL: %0d of %0d compared bits wrong", errors, compared);
      $finish;
    end

    // Next bit of each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      scan_in[chain] = lfsr[chain][0];
      history[chain] = {history[chain][MAX_LENGTH-2:0], lfsr[chain][0]};
    end
    applied = applied + 1;
    if (applied % 256 == 0) begin
      $display("progress: %0d of %0d shifts", applied, cycles);
      $fflush;
    end
  end

endmodule
