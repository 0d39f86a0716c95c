// Four-state reset check of waxwing, for RTL and gate-level netlists
`timescale 1ps/1ps

module xcheck_tb;

  localparam HALF_PERIOD = 588;
  localparam RESET_CYCLES = 16;
  localparam SETTLE_CYCLES = 8;
  localparam RUN_CYCLES = 64;

  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg rst_n = 1'b0;
  reg axi_rst_n = 1'b0;

  reg          req_valid = 1'b0;
  reg  [95:0]  req_header = 96'd0;
  reg  [511:0] req_data = 512'd0;
  reg          rsp_ready = 1'b0;
  reg          egr_ready = 1'b0;
  reg          ack_valid = 1'b0;
  reg  [31:0]  ack_data = 32'd0;
  reg  [11:0]  s_axi_awaddr = 12'd0;
  reg          s_axi_awvalid = 1'b0;
  reg  [31:0]  s_axi_wdata = 32'd0;
  reg  [3:0]   s_axi_wstrb = 4'd0;
  reg          s_axi_wvalid = 1'b0;
  reg          s_axi_bready = 1'b0;
  reg  [11:0]  s_axi_araddr = 12'd0;
  reg          s_axi_arvalid = 1'b0;
  reg          s_axi_rready = 1'b0;
  reg          scan_enable = 1'b0;
  reg          scan_mode = 1'b0;
  reg  [15:0]  scan_in = 16'd0;

  wire         req_ready;
  wire         rsp_valid;
  wire [95:0]  rsp_header;
  wire [511:0] rsp_data;
  wire         egr_valid;
  wire [95:0]  egr_header;
  wire [511:0] egr_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire         s_axi_rvalid;
  wire [15:0]  scan_out;

  waxwing dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_header(req_header),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_header(rsp_header),
    .rsp_data(rsp_data),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_header(egr_header),
    .egr_data(egr_data),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_enable(scan_enable),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // Both clocks change in one process, so an axi_clk edge and its clk edge reach the flops in the same step.
  always begin
    #HALF_PERIOD;
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #HALF_PERIOD;
    clk = 1'b0;
  end

  // Control outputs
  wire [7:0] handshakes = {req_ready, rsp_valid, egr_valid, s_axi_awready,
                           s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};

  function [8*14-1:0] handshake_name;
    input integer position;
    begin
      case (position)
        7: handshake_name = "req_ready";
        6: handshake_name = "rsp_valid";
        5: handshake_name = "egr_valid";
        4: handshake_name = "s_axi_awready";
        3: handshake_name = "s_axi_wready";
        2: handshake_name = "s_axi_arready";
        1: handshake_name = "s_axi_bvalid";
        default: handshake_name = "s_axi_rvalid";
      endcase
    end
  endfunction

  integer cycle = 0;
  integer errors = 0;
  integer checked = 0;
  integer index;
  integer unknown_at_start = 0;
  integer handshake_errors [0:7];
  integer handshake_first [0:7];
  integer scan_errors [0:15];
  integer scan_first [0:15];

  initial begin
    for (index = 0; index < 16; index = index + 1) begin
      if (index < 8) begin
        handshake_errors[index] = 0;
        handshake_first[index] = 0;
      end
      scan_errors[index] = 0;
      scan_first[index] = 0;
    end
  end

  // Sampled half a period after each clk edge, where the zero-delay netlist has settled
  task check_outputs;
    input in_reset;
    begin
      checked = checked + 1;
      for (index = 0; index < 8; index = index + 1) begin
        if ((handshakes[index] !== 1'b0 && handshakes[index] !== 1'b1) || (in_reset && handshakes[index] !== 1'b0)) begin
          errors = errors + 1;
          if (handshake_errors[index] == 0)
            handshake_first[index] = cycle;
          handshake_errors[index] = handshake_errors[index] + 1;
        end
      end
      for (index = 0; index < 16; index = index + 1) begin
        if (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1) begin
          errors = errors + 1;
          if (scan_errors[index] == 0)
            scan_first[index] = cycle;
          scan_errors[index] = scan_errors[index] + 1;
        end
      end
    end
  endtask

  // Readies stay low, so a valid without reset holds its unknown value instead of draining.
  initial begin
    // Unknown state before the first edge
    #1;
    for (index = 0; index < 8; index = index + 1)
      if (handshakes[index] !== 1'b0 && handshakes[index] !== 1'b1)
        unknown_at_start = unknown_at_start + 1;
    $display("xcheck: %0d of 8 handshake outputs unknown before the first clock edge", unknown_at_start);

    // Both resets low with every input known
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      cycle = cycle + 1;
      if (cycle > SETTLE_CYCLES)
        check_outputs(1);
    end

    // Release on a falling clk edge, ahead of an axi_clk rising edge
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    repeat (RUN_CYCLES) begin
      @(negedge clk);
      cycle = cycle + 1;
      check_outputs(0);
    end

    for (index = 0; index < 8; index = index + 1)
      if (handshake_errors[index] != 0)
        $display("xcheck: %0s wrong in %0d of %0d samples, first at cycle %0d (reset released after cycle %0d)",
                 handshake_name(index), handshake_errors[index], checked, handshake_first[index], RESET_CYCLES);
    for (index = 0; index < 16; index = index + 1)
      if (scan_errors[index] != 0)
        $display("xcheck: scan_out[%0d] unknown in %0d of %0d samples, first at cycle %0d",
                 index, scan_errors[index], checked, scan_first[index]);

    if (errors == 0)
      $display("XCHECK PASS: every control output known in %0d sampled cycles (%0d in reset, %0d after release)",
               checked, RESET_CYCLES - SETTLE_CYCLES, RUN_CYCLES);
    else
      $display("XCHECK FAIL: %0d unknown or wrong control output samples in %0d sampled cycles", errors, checked);
    $finish;
  end

endmodule
