`timescale 1ns/1ps

// Self-checking top-level testbench of Waxwing-OE
module waxwing_tb;
  import waxwing_reference_pkg::*;

  // ports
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

  waxwing dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_header    (req_header),
    .req_data      (req_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_header    (rsp_header),
    .rsp_data      (rsp_data),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_header    (egr_header),
    .egr_data      (egr_data),
    .ack_valid     (ack_valid),
    .ack_data      (ack_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_enable   (scan_enable),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_STATUS        = 12'h004;
  localparam bit [11:0] REG_CROSS         = 12'h008;
  localparam bit [11:0] REG_PARAMETERS    = 12'h00C;
  localparam bit [11:0] REG_VALUE_LO      = 12'h040;
  localparam bit [11:0] REG_VALUE_HI      = 12'h044;
  localparam bit [11:0] REG_MASK_LO       = 12'h048;
  localparam bit [11:0] REG_MASK_HI       = 12'h04C;
  localparam bit [11:0] REG_CONTROL       = 12'h050;
  localparam bit [11:0] REG_COMMIT        = 12'h054;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_BURST  = 3;

  localparam bit [15:0] FULL_MASK = 16'hFFFF;

  waxwing_reference model;
  string  test_name;
  int     seed;
  bit     verbose;
  real    period_ns;

  // Clocks. axi_clk is clk divided by two and rises with every odd clk edge.
  // Inputs change 20% into the cycle and outputs are judged at 90%, so the
  // same bench runs on a netlist without races at the edges.
  longint edges;
  longint edge_next;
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

  // pseudo-random numbers, the same on every simulator
  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit [511:0] random_data();
    bit [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // reset pins and the cycles in which every ready and valid must be 0
  bit     rst_n_request;
  bit     axi_rst_n_request;
  longint core_fall_edge;
  longint core_rise_edge;
  longint axi_edges;
  longint axi_fall_count;
  longint axi_rise_count;
  bit     monitors_on;

  function automatic bit core_quiet_window();
    if (core_fall_edge < 0) return 0;
    if (edge_next < core_fall_edge + 4) return 0;
    return (core_rise_edge < core_fall_edge) || (edge_next <= core_rise_edge + 2);
  endfunction

  // The AXI side follows the core reset at the first axi_clk edge after the
  // core has entered it, at the latest the first odd edge from the fall plus
  // four, so its readies are judged from the axi_clk edge after that one.
  function automatic bit core_axi_quiet_window();
    longint follow;
    if (core_fall_edge < 0) return 0;
    follow = core_fall_edge + 4;
    if (follow % 2 == 0) follow++;
    if (edge_next < follow + 2) return 0;
    return (core_rise_edge < core_fall_edge) || (edge_next <= core_rise_edge + 2);
  endfunction

  function automatic bit core_reset_span();
    if (core_fall_edge < 0) return 0;
    if (edge_next <= core_fall_edge) return 0;
    return (core_rise_edge < core_fall_edge) || (edge_next <= core_rise_edge + 4);
  endfunction

  function automatic bit axi_quiet_window();
    if (axi_fall_count < 0) return 0;
    if (axi_edges < axi_fall_count + 4) return 0;
    return (axi_rise_count < axi_fall_count) || (axi_edges <= axi_rise_count + 2);
  endfunction

  function automatic bit axi_reset_span();
    if (axi_fall_count < 0) return 0;
    if (axi_edges <= axi_fall_count) return 0;
    return (axi_rise_count < axi_fall_count) || (axi_edges <= axi_rise_count + 3);
  endfunction

  // request driver
  typedef struct {
    bit [95:0]  header;
    bit [511:0] data;
    int         gap;
  } request_item;

  request_item request_queue [$];
  bit          offering;
  bit          req_fire;
  int          next_id;
  longint      accepted_at [65536];
  longint      first_response_at [65536];
  longint      left_at [65536];
  longint      accepted_total;

  function automatic void drive_request();
    if (req_fire) offering = 0;
    if (!offering && request_queue.size() > 0) begin
      if (request_queue[0].gap > 0) begin
        request_queue[0].gap--;
      end else begin
        req_header = request_queue[0].header;
        req_data = request_queue[0].data;
        void'(request_queue.pop_front());
        offering = 1;
      end
    end
    req_valid = offering;
  endfunction

  // Block numbers are spread over all 30 block bits of the address, so that
  // every key bit takes both values. The multiplier is odd, so distinct
  // numbers stay distinct.
  function automatic bit [43:0] make_address(int region, int block, int low);
    bit [31:0] spread;
    spread = 32'(block) * 32'h2545_F491;
    return {8'(region), spread[29:0], 6'(low)};
  endfunction

  function automatic int push_request(int opcode, bit [43:0] address, int destination, int source,
                                      bit [15:0] mask, int class_field, int gap, bit [511:0] data);
    request_item item;
    int id;
    id = next_id;
    next_id++;
    if (next_id == 65536) fail("more than 65536 requests in one run");
    item.header = 0;
    item.header[1:0] = 2'(opcode);
    item.header[45:2] = address;
    item.header[55:46] = 10'(destination);
    item.header[61:56] = 6'(source);
    item.header[77:62] = mask;
    item.header[79:78] = 2'(class_field);
    item.header[95:80] = 16'(id);
    item.data = (opcode == OP_WRITE) ? data : random_data();
    item.gap = gap;
    accepted_at[id] = -1;
    first_response_at[id] = -1;
    left_at[id] = -1;
    request_queue.push_back(item);
    return id;
  endfunction

  function automatic int send_write(int destination, bit [43:0] address, int source, bit [15:0] mask = FULL_MASK,
                                    int class_field = 0, int gap = 0);
    return push_request(OP_WRITE, address, destination, source, mask, class_field, gap, random_data());
  endfunction

  function automatic int send_load(int destination, bit [43:0] address, int source, bit [15:0] mask = FULL_MASK,
                                   int class_field = 0, int gap = 0);
    return push_request(OP_LOAD, address, destination, source, mask, class_field, gap, 512'h0);
  endfunction

  function automatic int send_fence(int source, int gap = 0);
    return push_request(OP_FENCE, make_address(random_below(256), random_below(64), 0), random_below(1024), source,
                        16'(random32()), 0, gap, 512'h0);
  endfunction

  // egress and response readiness
  int egr_mode;
  int egr_percent;
  int egr_burst_left;
  int rsp_mode;
  int rsp_percent;

  function automatic void drive_readies();
    case (egr_mode)
      READY_HIGH: egr_ready = 1;
      READY_LOW: egr_ready = 0;
      READY_BURST: begin
        if (egr_burst_left == 0) begin
          egr_ready = !egr_ready;
          egr_burst_left = 5 + random_below(60);
        end else begin
          egr_burst_left--;
        end
      end
      default: egr_ready = (random_below(100) < egr_percent);
    endcase
    case (rsp_mode)
      READY_HIGH: rsp_ready = 1;
      READY_LOW: rsp_ready = 0;
      default: rsp_ready = (random_below(100) < rsp_percent);
    endcase
  endfunction

  // Transaction layer. Every write that leaves is acknowledged once, after a
  // random delay, often coalesced with later ones of its source.
  int         ack_owed [64];
  longint     ack_due [64];
  int         late_owed [64];
  bit         ack_auto;
  int         ack_delay_min;
  int         ack_delay_max;
  int         ack_idle_percent;
  bit [31:0]  ack_manual [$];
  longint     ack_sent_total;

  function automatic void note_egress_write(int source);
    if (ack_owed[source] == 0) ack_due[source] = edges + ack_delay_min + random_below(ack_delay_max - ack_delay_min + 1);
    ack_owed[source]++;
  endfunction

  function automatic bit [15:0] empty_lane();
    return {2'(random32()), 8'h00, 6'(random32())};
  endfunction

  function automatic void drive_ack();
    bit [15:0] lane [2];
    int used;
    int start;
    ack_valid = 0;
    if (ack_manual.size() > 0) begin
      ack_valid = 1;
      ack_data = ack_manual.pop_front();
      return;
    end
    if (!ack_auto || random_below(100) < ack_idle_percent) return;

    // No acknowledgment of our own around a core reset, where its fate is open.
    if (core_fall_edge >= 0 && (core_rise_edge < core_fall_edge || edges <= core_rise_edge + 4)) return;
    used = 0;
    start = random_below(64);
    for (int i = 0; i < 64 && used < 2; i++) begin
      int source;
      int count;
      source = (start + i) % 64;
      if (ack_owed[source] == 0 || ack_due[source] > edges) continue;
      count = (ack_owed[source] > 255) ? 255 : ack_owed[source];
      if (count > 1 && random_below(4) == 0) count = 1 + random_below(count);
      // now and then split one source's count over both lanes
      if (used == 0 && count > 1 && random_below(6) == 0) begin
        int first;
        first = 1 + random_below(count - 1);
        lane[0] = {2'b00, 8'(first), 6'(source)};
        lane[1] = {2'b00, 8'(count - first), 6'(source)};
        used = 2;
      end else begin
        lane[used] = {2'b00, 8'(count), 6'(source)};
        used++;
      end
      ack_owed[source] -= count;
      ack_sent_total += count;
    end
    if (used == 0) return;
    if (used == 1) lane[1] = empty_lane();
    ack_valid = 1;
    ack_data = random_below(2) == 0 ? {lane[1], lane[0]} : {lane[0], lane[1]};
  endfunction

  function automatic int owed_total();
    int total;
    total = 0;
    for (int s = 0; s < 64; s++) total += ack_owed[s];
    return total;
  endfunction

  // AXI4-Lite master, one access at a time
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit        check;
    bit        quiet;
  } axi_command;

  axi_command axi_queue [$];
  axi_command axi_current;
  bit         axi_active;
  bit         axi_restart;
  bit         axi_applied;
  bit         aw_done;
  bit         w_done;
  bit         ar_done;
  longint     aw_edge;
  longint     w_edge;
  longint     ar_edge;
  longint     axi_attempt_start;
  int         axi_issued;
  int         axi_completed;
  bit [1:0]   axi_last_response;
  bit [31:0]  axi_last_data;
  longint     axi_last_edge;
  int         axi_unexpected;
  bit         axi_random_ready;
  bit         axi_skew;
  int         aw_delay;
  int         w_delay;
  int         scoreboard_entries;

  function automatic void drive_axi();
    if (axi_restart && axi_rst_n) begin
      axi_restart = 0;
      aw_done = 0;
      w_done = 0;
      ar_done = 0;
    end
    if (!axi_active && axi_queue.size() > 0) begin
      axi_current = axi_queue.pop_front();
      axi_active = 1;
      aw_done = 0;
      w_done = 0;
      ar_done = 0;
      axi_attempt_start = -1;
      axi_applied = 0;

      // address and data apart by a few cycles, either first
      aw_delay = 0;
      w_delay = 0;
      if (axi_skew) begin
        if (random_below(2) == 0) aw_delay = random_below(4);
        else w_delay = random_below(4);
      end
    end
    if (aw_delay > 0) aw_delay--;
    if (w_delay > 0) w_delay--;
    s_axi_awvalid = axi_active && axi_current.write && !aw_done && aw_delay == 0;
    s_axi_wvalid = axi_active && axi_current.write && !w_done && w_delay == 0;
    s_axi_arvalid = axi_active && !axi_current.write && !ar_done && aw_delay == 0;
    if (axi_active) begin
      s_axi_awaddr = axi_current.address;
      s_axi_araddr = axi_current.address;
      s_axi_wdata = axi_current.data;
      s_axi_wstrb = axi_current.strobe;
    end
    s_axi_bready = axi_random_ready ? (random_below(3) != 0) : 1'b1;
    s_axi_rready = axi_random_ready ? (random_below(3) != 0) : 1'b1;
  endfunction

  function automatic void complete_axi(bit [1:0] response, bit [31:0] rdata);
    if (verbose) $display("cycle %0d: AXI %s %h data %h answered %0d (aw %0d, w %0d, first %0d)", edge_next,
                          axi_current.write ? "write" : "read", axi_current.address,
                          axi_current.write ? axi_current.data : rdata, response, aw_edge, w_edge, axi_attempt_start);
    axi_last_response = response;
    axi_last_data = rdata;
    axi_last_edge = edge_next;
    axi_active = 0;
    axi_completed++;
    if (axi_current.write) begin
      if (axi_applied && axi_current.address == REG_COMMIT && axi_current.strobe[0]) model.commit_settled(edge_next);
    end else if (axi_current.check && response == 2'b00) begin
      check_register(axi_current.address, rdata, axi_current.quiet);
    end
  endfunction

  function automatic void check_register(bit [11:0] address, bit [31:0] rdata, bit quiet);
    bit [31:0] expected;
    bit [31:0] loose;
    if (address == REG_PARAMETERS) begin
      if (rdata[31:8] != 24'h00_10_10 || rdata[7:0] < 24 || rdata[7:0] > 40) begin
        fail($sformatf("PARAMETERS reads %h", rdata));
      end
      scoreboard_entries = int'(rdata[7:0]);
      return;
    end
    expected = model.register_value(address, loose, quiet, scoreboard_entries);
    if ((rdata & ~loose) != (expected & ~loose)) begin
      fail($sformatf("register %h reads %h, expected %h (bits %h open)", address, rdata, expected, loose));
    end
  endfunction

  function automatic void sample_axi();
    if (s_axi_awvalid && s_axi_awready) begin
      aw_done = 1;
      aw_edge = edge_next;
      if (axi_attempt_start < 0) axi_attempt_start = edge_next;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_done = 1;
      w_edge = edge_next;
    end

    // The core may apply a write as soon as it holds address and data, well
    // before the response, so the model takes it here. A write held while
    // the core goes into reset is wiped with the rest of the registers.
    if (axi_active && axi_current.write && aw_done && w_done && !axi_applied) begin
      axi_applied = 1;
      if (!(core_fall_edge >= 0 && edge_next > core_fall_edge
            && (core_rise_edge < core_fall_edge || edge_next <= core_rise_edge + 2))) begin
        model.register_write(axi_current.address, axi_current.data, axi_current.strobe,
                             (axi_attempt_start >= 0) ? axi_attempt_start : edge_next, 64'h7FFF_FFFF_FFFF_FFFF);
      end
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_done = 1;
      ar_edge = edge_next;
    end
    if (s_axi_bvalid && s_axi_bready) begin
      if (axi_active && axi_current.write && aw_done && w_done) begin
        complete_axi(s_axi_bresp, 32'h0);
      end else begin
        axi_unexpected++;
        fail("AXI write response with no write outstanding");
      end
    end
    if (s_axi_rvalid && s_axi_rready) begin
      if (axi_active && !axi_current.write && ar_done) begin
        complete_axi(s_axi_rresp, s_axi_rdata);
      end else begin
        axi_unexpected++;
        fail("AXI read response with no read outstanding");
      end
    end
  endfunction

  // output protocol: a raised valid holds with its payload until taken
  bit         egr_held;
  bit [95:0]  egr_held_header;
  bit [511:0] egr_held_data;
  bit         rsp_held;
  bit [95:0]  rsp_held_header;
  bit [511:0] rsp_held_data;
  bit         b_held;
  bit         r_held;
  bit [33:0]  r_held_value;

  // statistics
  longint egress_total;
  longint response_total;
  longint egress_window_count;
  bit     egress_window_open;
  int     source_egress [64];
  int     source_accepted [64];

  // sample the ports just before each rising edge of clk
  function automatic void sample_ports();
    bit axi_edge;
    edge_next = edges + 1;
    axi_edge = (edge_next % 2 == 1);
    if (axi_edge) axi_edges++;
    model.tick(edge_next);
    if (core_rise_edge > core_fall_edge && edge_next == core_rise_edge + 3) begin
      model.core_release();
      for (int s = 0; s < 64; s++) ack_owed[s] = 0;
    end

    if (core_quiet_window()) begin
      if (req_ready) fail("req_ready is 1 while the core is in reset");
      if (rsp_valid) fail("rsp_valid is 1 while the core is in reset");
      if (egr_valid) fail("egr_valid is 1 while the core is in reset");
    end
    if (axi_edge && core_axi_quiet_window() && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("an AXI ready is 1 while the core is in reset");
    end
    if (axi_edge && axi_quiet_window()) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) fail("an AXI ready is 1 while the AXI side is in reset");
      if (s_axi_bvalid || s_axi_rvalid) fail("an AXI valid is 1 while the AXI side is in reset");
    end
    if (!monitors_on) return;

    // request
    req_fire = req_valid && req_ready;
    if (req_fire) begin
      int id;
      id = int'(req_header[95:80]);
      if (verbose) $display("cycle %0d: accepted id %0d opcode %0d source %0d", edge_next, id, req_header[1:0], req_header[61:56]);
      accepted_at[id] = edge_next;
      accepted_total++;
      source_accepted[req_header[61:56]]++;
      model.accept(req_header, req_data);
    end

    // egress
    if (egr_held && !core_reset_span()) begin
      if (!egr_valid || egr_header != egr_held_header || egr_data != egr_held_data) fail("egress offer withdrawn or changed before it was taken");
    end
    egr_held = egr_valid && !egr_ready;
    egr_held_header = egr_header;
    egr_held_data = egr_data;
    if (egr_valid && egr_ready) begin
      int id;
      id = int'(egr_header[95:80]);
      left_at[id] = edge_next;
      egress_total++;
      if (egress_window_open) egress_window_count++;
      source_egress[egr_header[61:56]]++;
      if (egr_header[1:0] == 2'd1) note_egress_write(int'(egr_header[61:56]));
      if (verbose) $display("cycle %0d: egress id %0d opcode %0d source %0d", edge_next, id, egr_header[1:0], egr_header[61:56]);
      model.egress(egr_header, egr_data);
    end

    // forward response
    if (rsp_held && !core_reset_span()) begin
      if (!rsp_valid || rsp_header != rsp_held_header || rsp_data != rsp_held_data) fail("response offer withdrawn or changed before it was taken");
    end
    rsp_held = rsp_valid && !rsp_ready;
    rsp_held_header = rsp_header;
    rsp_held_data = rsp_data;
    if (rsp_valid && first_response_at[rsp_header[95:80]] < 0) first_response_at[rsp_header[95:80]] = edge_next;
    if (rsp_valid && rsp_ready) begin
      left_at[rsp_header[95:80]] = edge_next;
      response_total++;
      model.response(rsp_header, rsp_data);
    end

    // acknowledgment
    if (ack_valid) model.ack(ack_data);

    // AXI4-Lite
    if (axi_edge) begin
      if (b_held && !axi_reset_span() && !s_axi_bvalid) fail("AXI write response withdrawn before it was taken");
      if (r_held && !axi_reset_span() && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_held_value)) fail("AXI read response withdrawn or changed");
      b_held = s_axi_bvalid && !s_axi_bready;
      r_held = s_axi_rvalid && !s_axi_rready;
      r_held_value = {s_axi_rresp, s_axi_rdata};
      sample_axi();
    end
  endfunction

  // drive the inputs shortly after each rising edge of clk
  function automatic void drive_ports();
    if (rst_n != rst_n_request) begin
      rst_n = rst_n_request;
      if (!rst_n) begin
        core_fall_edge = edges;
        model.core_reset(edges);
        for (int s = 0; s < 64; s++) late_owed[s] = ack_owed[s];
      end else begin
        core_rise_edge = edges;
      end
    end
    if (axi_rst_n != axi_rst_n_request) begin
      axi_rst_n = axi_rst_n_request;
      if (verbose) $display("cycle %0d: axi_rst_n %0d", edges, axi_rst_n);
      if (!axi_rst_n) begin
        axi_fall_count = axi_edges;
      end else begin
        axi_rise_count = axi_edges;
        if (axi_active) axi_restart = 1;
      end
    end
    if (!monitors_on) return;
    drive_request();
    drive_readies();
    drive_ack();
    if (edges % 2 == 1) drive_axi();
  endfunction

  initial begin
    forever begin
      @(sample_event);
      sample_ports();
      -> tick_event;
      @(drive_event);
      drive_ports();
    end
  end

  // sequence tasks
  task automatic cycles(int count);
    repeat (count) @(tick_event);
  endtask

  task automatic wait_accepted(int id, int limit = 2000);
    int waited;
    waited = 0;
    while (accepted_at[id] < 0 && waited < limit) begin
      @(tick_event);
      waited++;
    end
    if (accepted_at[id] < 0) fail($sformatf("request %0d was not accepted within %0d cycles", id, limit));
  endtask

  task automatic wait_left(int id, int limit = 2000);
    int waited;
    waited = 0;
    while (left_at[id] < 0 && waited < limit) begin
      @(tick_event);
      waited++;
    end
    if (left_at[id] < 0) fail($sformatf("request %0d did not leave within %0d cycles", id, limit));
  endtask

  task automatic wait_requests_sent(int limit = 5000);
    int waited;
    waited = 0;
    while ((request_queue.size() > 0 || offering) && waited < limit) begin
      @(tick_event);
      waited++;
    end
    if (request_queue.size() > 0 || offering) fail($sformatf("requests still not accepted after %0d cycles", limit));
  endtask

  // Readies high and acknowledgments flowing until every request has left
  // and every write has been acknowledged.
  task automatic drain(string when, int limit = 6000);
    int waited;
    egr_mode = READY_HIGH;
    rsp_mode = READY_HIGH;
    ack_auto = 1;
    ack_delay_min = 1;
    ack_delay_max = 8;
    ack_idle_percent = 0;
    wait_requests_sent(limit);
    waited = 0;
    while ((model.pending_count() > 0 || owed_total() > 0 || ack_manual.size() > 0) && waited < limit) begin
      @(tick_event);
      waited++;
    end
    cycles(12);
    model.check_drained(when);
    if (owed_total() > 0) fail($sformatf("%s: %0d acknowledgments still owed", when, owed_total()));
    for (int s = 0; s < 64; s++) begin
      if (model.unacknowledged(s) != 0) fail($sformatf("%s: the bench never acknowledged %0d writes of source %0d", when, model.unacknowledged(s), s));
    end
  endtask

  task automatic axi_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit check, bit quiet,
                            output bit [1:0] response, output bit [31:0] rdata);
    axi_command command;
    int ticket;
    int waited;
    command.write = write;
    command.address = address;
    command.data = data;
    command.strobe = strobe;
    command.check = check;
    command.quiet = quiet;
    axi_queue.push_back(command);
    axi_issued++;
    ticket = axi_issued;
    waited = 0;
    while (axi_completed < ticket && waited < 400) begin
      @(tick_event);
      waited++;
    end
    if (axi_completed < ticket) begin
      fail($sformatf("AXI access to %h got no response", address));
      response = 2'b11;
      rdata = 0;
      axi_active = 0;
      axi_completed = ticket;
      return;
    end
    response = axi_last_response;
    rdata = axi_last_data;
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    bit [31:0] rdata;
    axi_access(1, address, data, strobe, 0, 0, response, rdata);
    if (response != 2'b00) fail($sformatf("AXI write to %h answered %0d", address, response));
  endtask

  task automatic axi_check(bit [11:0] address, bit quiet = 1);
    bit [1:0] response;
    bit [31:0] rdata;
    axi_access(0, address, 32'h0, 4'h0, 1, quiet, response, rdata);
    if (response != 2'b00) fail($sformatf("AXI read of %h answered %0d", address, response));
  endtask

  task automatic program_window(int index, bit [43:0] value, bit [43:0] mask, int class_field, bit enable);
    axi_write(REG_VALUE_LO, value[31:0]);
    axi_write(REG_VALUE_HI, {20'h0, value[43:32]});
    axi_write(REG_MASK_LO, mask[31:0]);
    axi_write(REG_MASK_HI, {20'h0, mask[43:32]});
    axi_write(REG_CONTROL, {27'h0, enable, 2'b00, 2'(class_field)});
    axi_write(REG_COMMIT, 32'(index));
  endtask

  task automatic check_window(int index);
    for (int k = 0; k < 4; k++) axi_check(12'h100 + 12'(16 * index + 4 * k));
  endtask

  task automatic check_all_registers(bit quiet);
    axi_check(REG_ID);
    axi_check(REG_STATUS, quiet);
    axi_check(REG_CROSS, quiet);
    axi_check(REG_PARAMETERS);
    for (int a = 'h40; a <= 'h54; a += 4) axi_check(12'(a));
    for (int n = 0; n < 16; n++) check_window(n);
  endtask

  task automatic core_reset_pulse(int low_cycles);
    rst_n_request = 0;
    cycles(low_cycles);
    rst_n_request = 1;
  endtask

  // random traffic
  int random_write_percent;
  int random_load_percent;
  int random_fence_percent;
  int random_sources;
  int random_source_base;
  int random_destinations [$];
  int random_regions [$];
  int random_blocks;
  int random_partial_percent;
  int random_own_class_percent;
  int random_gap_percent;
  bit random_fresh;
  int fresh_block;
  bit stream_stop;
  int stream_count;

  function automatic void default_traffic();
    random_write_percent = 55;
    random_load_percent = 42;
    random_fence_percent = 3;
    random_sources = 16;
    random_source_base = 0;
    random_destinations = '{3, 17, 64, 100, 255, 256, 511, 700, 1023, 0, 42, 900};
    random_regions = '{8'hA5, 8'h3C, 8'h00, 8'hFF};
    random_blocks = 6;
    random_partial_percent = 20;
    random_own_class_percent = 30;
    random_gap_percent = 5;
    random_fresh = 0;
  endfunction

  function automatic int push_random();
    int roll;
    int opcode;
    int source;
    int destination;
    bit [43:0] address;
    bit [15:0] mask;
    int class_field;
    int gap;
    roll = random_below(100);
    if (roll < random_write_percent) opcode = OP_WRITE;
    else if (roll < random_write_percent + random_load_percent) opcode = OP_LOAD;
    else if (roll < random_write_percent + random_load_percent + random_fence_percent) opcode = OP_FENCE;
    else opcode = OP_RESERVED;
    source = random_source_base + random_below(random_sources);
    destination = random_destinations[random_below(random_destinations.size())];
    if (random_fresh) begin
      fresh_block++;
      address = make_address(random_regions[random_below(random_regions.size())], fresh_block, random_below(64));
    end else begin
      address = make_address(random_regions[random_below(random_regions.size())], random_below(random_blocks), random_below(64));
    end
    mask = FULL_MASK;
    if (random_below(100) < random_partial_percent) begin
      mask = 16'(random32());
      if (mask == 0) mask = 16'h0001;
    end
    class_field = (random_below(100) < random_own_class_percent) ? 1 + random_below(3) : 0;
    gap = (random_below(100) < random_gap_percent) ? 1 + random_below(3) : 0;
    if (opcode == OP_FENCE) return send_fence(source, gap);
    return push_request(opcode, address, destination, source, mask, class_field, gap,
                        (opcode == OP_WRITE) ? random_data() : 512'h0);
  endfunction

  // Keeps a few random requests queued until stopped or count runs out.
  task automatic random_stream(int count);
    stream_stop = 0;
    stream_count = 0;
    while (!stream_stop && stream_count < count) begin
      while (request_queue.size() < 3 && stream_count < count && !stream_stop) begin
        void'(push_random());
        stream_count++;
      end
      @(tick_event);
    end
  endtask

  // run end
  task automatic finish_run();
    $display("FIGURE cycles %0d", edges);
    $display("run %s: %0d accepted, %0d egress, %0d responses, %0d fences, %0d acknowledged writes, %0d errors",
             test_name, accepted_total, egress_total, response_total, model.fences, ack_sent_total, model.errors);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endtask

  `include "waxwing_tests.svh"

  // watchdog
  longint watchdog_cycles;

  initial begin
    watchdog_cycles = 60000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (edges > 0);
    while (edges < watchdog_cycles) @(tick_event);
    $display("ERROR watchdog: run %s did not finish in %0d cycles", test_name, watchdog_cycles);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // start
  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;

    // inputs idle, scan held off, both resets low from the start
    rst_n = 0;
    axi_rst_n = 0;
    rst_n_request = 0;
    axi_rst_n_request = 0;
    core_fall_edge = 0;
    core_rise_edge = -1;
    axi_edges = 0;
    axi_fall_count = 0;
    axi_rise_count = -1;
    req_valid = 0;
    req_header = 0;
    req_data = 0;
    rsp_ready = 0;
    egr_ready = 0;
    ack_valid = 0;
    ack_data = 0;
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    scan_enable = 0;
    scan_mode = 0;
    scan_in = 0;
    monitors_on = 0;
    offering = 0;
    req_fire = 0;
    next_id = 0;
    accepted_total = 0;
    egress_total = 0;
    response_total = 0;
    egress_window_count = 0;
    egress_window_open = 0;
    egr_held = 0;
    rsp_held = 0;
    b_held = 0;
    r_held = 0;
    egr_mode = READY_HIGH;
    egr_percent = 100;
    egr_burst_left = 0;
    rsp_mode = READY_HIGH;
    rsp_percent = 100;
    ack_auto = 1;
    ack_delay_min = 4;
    ack_delay_max = 40;
    ack_idle_percent = 10;
    ack_sent_total = 0;
    for (int s = 0; s < 64; s++) begin
      ack_owed[s] = 0;
      ack_due[s] = 0;
      late_owed[s] = 0;
      source_egress[s] = 0;
      source_accepted[s] = 0;
    end
    axi_active = 0;
    axi_restart = 0;
    axi_applied = 0;
    axi_issued = 0;
    axi_completed = 0;
    axi_unexpected = 0;
    axi_random_ready = 0;
    axi_skew = 0;
    aw_delay = 0;
    w_delay = 0;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    aw_edge = 0;
    w_edge = 0;
    ar_edge = 0;
    scoreboard_entries = 32;
    stream_stop = 0;
    fresh_block = 1000;
    default_traffic();

    // initial reset, then the clocks run with both resets released
    wait (edges >= 12);
    @(tick_event);
    rst_n_request = 1;
    axi_rst_n_request = 1;
    cycles(6);
    monitors_on = 1;
    cycles(2);
    axi_check(REG_ID);
    axi_check(REG_PARAMETERS);

    case (test_name)
      "workload":       test_workload();
      "forward":        test_forward();
      "reset_core":     test_reset_core();
      "reset_axi":      test_reset_axi();
      "fence":          test_fence();
      "windows":        test_windows();
      "backpressure":   test_backpressure();
      "review":         test_review();
      "second_review":  test_second_review();
      "model_cases":    test_model_cases();
      "stress":         test_stress();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
