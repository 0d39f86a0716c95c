`timescale 1ns/1ps

// AXI4-Lite reset bench of Waxwing-OE: an extra bench of the sign-off's function checks
// (signoff/waxwing.toml), beside the locked testbench in tb/.
//
// Interface (Resets): an AXI4-Lite reset alone clears the held addresses, held data and pending
// responses, and a register write that the AXI side had not yet passed to the core is lost, while
// one that it had passed is applied. A master that is reset with the AXI side forgets its access, so
// once the reset is over no response may come for it. This bench sweeps the fall of axi_rst_n over
// every cycle of one write and of one read, from 8 clk cycles before the access is offered to 7
// after, with the pin low for 12 clk cycles. At the release the master forgets any access that it
// has not seen answered. For 16 clk cycles after that, any write or read response fails the run.
// Then a write of a new value to SHADOW_VALUE_LO must answer OKAY and a read must return it once.
// A forgotten write may or may not have reached the core, which the ports cannot tell, so its
// register is written again before it is read.
//
// The core side stays idle (no request, readies high, no acknowledgment) and scan is held off.
module waxwing_axi_reset_tb;

  localparam bit [11:0] REG_ID                 = 12'h000;
  localparam bit [11:0] REG_SHADOW_VALUE_LO    = 12'h040;
  localparam bit [31:0] ID_VALUE               = 32'h5758_4F45;
  localparam int        SWEEP_STEPS            = 16;
  localparam int        RESET_CYCLES           = 12;
  localparam int        QUIET_CYCLES           = 16;
  localparam int        ANSWER_LIMIT           = 200;

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         req_valid;
  wire          req_ready;
  logic [95:0]  req_header;
  logic [511:0] req_data;
  wire          rsp_valid;
  logic         rsp_ready;
  wire  [95:0]  rsp_header;
  wire  [511:0] rsp_data;
  wire          egr_valid;
  logic         egr_ready;
  wire  [95:0]  egr_header;
  wire  [511:0] egr_data;
  logic         ack_valid;
  logic [31:0]  ack_data;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_enable;
  logic         scan_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  // Every port connects to the signal of its own name.
  waxwing dut (.*);

  int     errors;
  bit     verbose;
  real    period_ns;
  longint edges;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", edges, message);
  endfunction

  // Clocks. axi_clk is clk divided by two and rises with every odd clk edge. Inputs change 20% into
  // the cycle and outputs are judged at 90%, as in the testbench of tb/.
  event   drive_event;
  event   sample_event;
  event   tick_event;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    axi_clk = 0;
    edges = 0;
    #(period_ns * 0.5);
    forever begin
      clk = 1;
      axi_clk = (edges % 2 == 0);
      edges++;
      #(period_ns * 0.2);
      -> drive_event;
      #(period_ns * 0.3);
      clk = 0;
      #(period_ns * 0.4);
      -> sample_event;
      #(period_ns * 0.1);
    end
  end

  // AXI4-Lite master, one access at a time
  bit        rst_n_request;
  bit        axi_rst_n_request;
  bit        monitors_on;
  bit        active;
  bit        write;
  bit [11:0] address;
  bit [31:0] data;
  bit        aw_done;
  bit        w_done;
  bit        ar_done;
  bit [1:0]  response;
  bit [31:0] read_data;
  int        issued;
  int        answered;
  int        forgotten;
  longint    axi_edges;
  longint    axi_fall_count;
  longint    axi_rise_count;

  // The AXI side is in reset from the fourth axi_clk edge after the pin falls to the second after it
  // rises (two or three cycles of its clock, Interface, Resets), and holds every ready and valid at 0.
  function automatic bit axi_quiet_window();
    if (axi_fall_count < 0) return 0;
    if (axi_edges < axi_fall_count + 4) return 0;
    return (axi_rise_count < axi_fall_count) || (axi_edges <= axi_rise_count + 2);
  endfunction

  // Just before each rising clk edge that is also an axi_clk edge
  function automatic void sample_axi();
    axi_edges++;
    if (axi_quiet_window()) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) fail("an AXI ready is 1 while the AXI side is in reset");
      if (s_axi_bvalid || s_axi_rvalid) fail("an AXI valid is 1 while the AXI side is in reset");
    end
    if (!monitors_on) return;
    if (s_axi_awvalid && s_axi_awready) aw_done = 1;
    if (s_axi_wvalid && s_axi_wready) w_done = 1;
    if (s_axi_arvalid && s_axi_arready) ar_done = 1;
    if (s_axi_bvalid && s_axi_bready) begin
      if (active && write && aw_done && w_done) begin
        active = 0;
        answered++;
        response = s_axi_bresp;
        if (verbose) $display("cycle %0d: write %h data %h answered %0d", edges, address, data, response);
      end else begin
        fail("AXI write response with no write outstanding");
      end
    end
    if (s_axi_rvalid && s_axi_rready) begin
      if (active && !write && ar_done) begin
        active = 0;
        answered++;
        response = s_axi_rresp;
        read_data = s_axi_rdata;
        if (verbose) $display("cycle %0d: read %h answered %0d data %h", edges, address, response, read_data);
      end else begin
        fail("AXI read response with no read outstanding");
      end
    end
  endfunction

  // Shortly after each rising clk edge: the reset pins at any edge, the AXI valids at axi_clk edges
  function automatic void drive_ports();
    if (rst_n != rst_n_request) rst_n = rst_n_request;
    if (axi_rst_n != axi_rst_n_request) begin
      axi_rst_n = axi_rst_n_request;
      if (verbose) $display("cycle %0d: axi_rst_n %0d", edges, axi_rst_n);
      if (!axi_rst_n) begin
        axi_fall_count = axi_edges;
      end else begin
        axi_rise_count = axi_edges;
        if (active) begin
          if (verbose) $display("cycle %0d: %s %h forgotten at the AXI reset", edges, write ? "write" : "read", address);
          active = 0;
          answered++;
          forgotten++;
        end
      end
    end
    if (edges % 2 == 1 || !active) begin
      s_axi_awvalid = active && write && !aw_done;
      s_axi_wvalid = active && write && !w_done;
      s_axi_arvalid = active && !write && !ar_done;
      s_axi_awaddr = address;
      s_axi_araddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
    end
  endfunction

  initial begin
    forever begin
      @(sample_event);
      if ((edges + 1) % 2 == 1) sample_axi();
      -> tick_event;
      @(drive_event);
      drive_ports();
    end
  end

  task automatic cycles(int count);
    repeat (count) @(tick_event);
  endtask

  // Queues one access; the master offers it from the next axi_clk edge.
  function automatic void start_access(bit is_write, bit [11:0] where, bit [31:0] value);
    if (active) fail("bench: an access started while another is open");
    write = is_write;
    address = where;
    data = value;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    active = 1;
    issued++;
  endfunction

  task automatic wait_answer(string what);
    int waited;
    waited = 0;
    while (active && waited < ANSWER_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (active) begin
      fail($sformatf("%s got no response in %0d cycles", what, ANSWER_LIMIT));
      active = 0;
    end
  endtask

  task automatic axi_write(bit [11:0] where, bit [31:0] value, string what);
    start_access(1, where, value);
    wait_answer(what);
    if (response != 2'b00) fail($sformatf("%s answered %0d, expected OKAY", what, response));
  endtask

  task automatic axi_read(bit [11:0] where, bit [31:0] expected, string what);
    start_access(0, where, 32'h0);
    wait_answer(what);
    if (response != 2'b00) fail($sformatf("%s answered %0d, expected OKAY", what, response));
    else if (read_data != expected) fail($sformatf("%s reads %h, expected %h", what, read_data, expected));
  endtask

  // watchdog
  initial begin
    longint watchdog_cycles;
    watchdog_cycles = 20000;
    wait (edges > 0);
    while (edges < watchdog_cycles) @(tick_event);
    $display("ERROR watchdog: the run did not finish in %0d cycles", watchdog_cycles);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "axi_reset";
    verbose = $test$plusargs("verbose");
    errors = 0;
    rst_n = 0;
    axi_rst_n = 0;
    rst_n_request = 0;
    axi_rst_n_request = 0;
    monitors_on = 0;
    active = 0;
    write = 0;
    address = 0;
    data = 0;
    issued = 0;
    answered = 0;
    forgotten = 0;
    axi_edges = 0;
    axi_fall_count = 0;
    axi_rise_count = -1;
    req_valid = 0;
    req_header = 0;
    req_data = 0;
    rsp_ready = 1;
    egr_ready = 1;
    ack_valid = 0;
    ack_data = 0;
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    scan_enable = 0;
    scan_mode = 0;
    scan_in = 0;
    if (test_name != "axi_reset") fail($sformatf("unknown test %s", test_name));

    // Both resets low from the start, then released together
    wait (edges >= 12);
    @(tick_event);
    rst_n_request = 1;
    axi_rst_n_request = 1;
    cycles(6);
    monitors_on = 1;
    cycles(2);
    axi_read(REG_ID, ID_VALUE, "ID after the first reset");

    for (int step = 0; step < 2 * SWEEP_STEPS; step++) begin
      int offset;
      int forgotten_before;
      bit is_write;
      string what;
      offset = step % SWEEP_STEPS - 8;
      forgotten_before = forgotten;
      is_write = (step < SWEEP_STEPS);
      what = $sformatf("step %0d (%s, pin falls %0d clk cycles %s the access)", step, is_write ? "write" : "read",
                       offset < 0 ? -offset : offset, offset < 0 ? "before" : "after");
      if (offset < 0) begin
        axi_rst_n_request = 0;
        cycles(-offset);
        start_access(is_write, is_write ? REG_SHADOW_VALUE_LO : REG_ID, 32'hF0F0_0000 + 32'(step));
        cycles(RESET_CYCLES + offset);
      end else begin
        start_access(is_write, is_write ? REG_SHADOW_VALUE_LO : REG_ID, 32'hF0F0_0000 + 32'(step));
        cycles(offset);
        axi_rst_n_request = 0;
        cycles(RESET_CYCLES);
      end
      axi_rst_n_request = 1;
      // any response in these cycles fails in sample_axi, since nothing is outstanding
      cycles(QUIET_CYCLES);
      if (active) begin
        fail($sformatf("%s: the access is still open after the AXI reset", what));
        active = 0;
      end
      // An access answered before the reset acted is answered as without a reset.
      if (forgotten == forgotten_before) begin
        if (response != 2'b00) fail($sformatf("%s: answered %0d before the reset, expected OKAY", what, response));
        else if (!is_write && read_data != ID_VALUE)
          fail($sformatf("%s: read %h before the reset, expected %h", what, read_data, ID_VALUE));
      end
      axi_write(REG_SHADOW_VALUE_LO, 32'h0A5A_0000 + 32'(step), $sformatf("write after %s", what));
      axi_read(REG_SHADOW_VALUE_LO, 32'h0A5A_0000 + 32'(step), $sformatf("read after %s", what));
      axi_read(REG_ID, ID_VALUE, $sformatf("ID after %s", what));
    end

    $display("run axi_reset: %0d accesses, %0d of the %0d swept forgotten at an AXI reset, %0d errors",
             issued, forgotten, 2 * SWEEP_STEPS, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
