// Test sequences of waxwing_tb, included inside the module

  function automatic int egress_bound();
    return 4 * scoreboard_entries + 8;
  endfunction

  // windows used by several runs
  task automatic setup_windows();
    program_window(0, {8'hA5, 36'h0}, {8'hFF, 36'h0}, 1, 1);
    program_window(1, {8'h3C, 36'h0}, {8'hFF, 36'h0_0000_0040}, 2, 1);
    program_window(2, {8'hFF, 36'h0}, {8'hF0, 36'h0}, 0, 1);
    program_window(5, 44'h0, 44'h0, 1, 0);
  endtask

  // sustained random traffic, then a steady stream for the throughput figure
  task automatic test_workload();
    longint window_start;
    longint window_end;
    real gbps;
    setup_windows();

    egr_mode = READY_RANDOM;
    egr_percent = 95;
    rsp_mode = READY_RANDOM;
    rsp_percent = 90;
    random_sources = 64;
    random_stream(1500);
    wait_requests_sent();

    // egress in long bursts, so the write buffer fills and empties
    egr_mode = READY_BURST;
    random_stream(800);
    wait_requests_sent();
    egr_mode = READY_RANDOM;

    // fewer blocks and a slower egress, so that loads meet pending writes
    random_destinations = '{3, 17, 100, 700, 1023, 0};
    random_regions = '{8'hA5, 8'h3C};
    random_blocks = 3;
    egr_percent = 70;
    random_stream(1000);
    wait_requests_sent();

    // Writes to fresh blocks and loads that miss, egress always ready.
    egr_mode = READY_HIGH;
    rsp_mode = READY_HIGH;
    random_write_percent = 60;
    random_load_percent = 40;
    random_fence_percent = 0;
    random_fresh = 1;
    random_gap_percent = 0;
    random_sources = 8;
    random_destinations = '{1, 2, 3, 5, 8, 13, 21, 34, 55, 89, 144, 233, 377, 610, 987, 4, 6, 7, 9, 10};
    ack_delay_min = 2;
    ack_delay_max = 20;
    fork
      random_stream(2400);
    join_none
    cycles(300);
    window_start = edges;
    egress_window_count = 0;
    egress_window_open = 1;
    // The queues stay short here, so the egress bound is held from
    // acceptance, which is stricter than from the head of a queue.
    for (int i = 0; i < 1500; i++) begin
      cycles(1);
      if (model.oldest_pending_age(OP_WRITE) > egress_bound() || model.oldest_pending_age(OP_LOAD) > egress_bound()) begin
        fail($sformatf("a request has waited more than %0d cycles with egress ready (write %0d, load %0d)", egress_bound(),
                       model.oldest_pending_age(OP_WRITE), model.oldest_pending_age(OP_LOAD)));
        break;
      end
    end
    egress_window_open = 0;
    window_end = edges;
    wait_requests_sent();
    gbps = real'(egress_window_count) * 64.0 / (real'(window_end - window_start) * period_ns);
    $display("steady window: %0d egress transfers in %0d cycles", egress_window_count, window_end - window_start);
    $display("FIGURE throughput_gbps %0.2f", gbps);

    fence_sweep("workload");
    scoreboard_capacity("workload");
    check_all_registers(1);
  endtask

  // A forward takes at most every other read of the write buffer, so beside
  // a continuous stream of forwards from one pending write, egress must
  // still run at half rate or better. The writes ahead of the forwarded one
  // are backed up with egress stopped, and once egress opens the 40 of them
  // must leave within two cycles each, plus the pipeline.
  task automatic forward_stream_share(string when);
    int write_ids [$];
    int load_id;
    bit [43:0] flag;
    longint opened;
    longint span;
    drain(when);
    egr_mode = READY_LOW;
    rsp_mode = READY_HIGH;
    for (int i = 0; i < 40; i++) write_ids.push_back(send_write(120, make_address(8'h65, 400 + i % 8, 0), 33));
    flag = make_address(8'h65, 500, 0);
    void'(send_write(120, flag, 33));
    for (int i = 0; i < 300; i++) begin
      load_id = send_load(120, flag, 33);
      if (i < 16) model.expect_outcome(load_id, EXPECT_FORWARD);
    end
    wait_accepted(load_id - 280, 200);
    egr_mode = READY_HIGH;
    opened = edges;
    foreach (write_ids[i]) begin
      wait_left(write_ids[i], egress_bound());
      if (left_at[write_ids[i]] < 0) break;
    end
    span = edges - opened;
    $display("%s: 40 queued writes left in %0d cycles beside the forwards", when, span);
    if (span > 2 * 40 + 16) fail($sformatf("%s: 40 queued writes took %0d cycles beside a forward stream", when, span));
    drain({when, ", forward stream"});
  endtask

  // Uncontended forwards. Egress is stopped and backed up first, so no egress
  // read competes for the write buffer while the loads forward.
  task automatic test_forward();
    int worst;
    int writes [$];
    int loads [$];
    int fill;
    bit [43:0] address;
    bit [15:0] write_mask;
    bit [15:0] load_mask;
    int latency;

    egr_mode = READY_LOW;
    ack_auto = 1;
    for (int i = 0; i < 12; i++) void'(send_write(77, make_address(8'h11, 500, i), 3));
    wait_requests_sent();
    cycles(30);

    worst = 0;
    for (int spacing = 0; spacing < 6; spacing++) begin
      for (int shape = 0; shape < 3; shape++) begin
        int write_id;
        int load_id;
        address = make_address(8'h12, 100 + spacing * 4 + shape, spacing);
        case (shape)
          0: begin write_mask = FULL_MASK; load_mask = FULL_MASK; end
          1: begin write_mask = 16'h00FF; load_mask = 16'h000F; end
          default: begin write_mask = FULL_MASK; load_mask = 16'h8001; end
        endcase
        write_id = send_write(77, address, 4 + shape, write_mask);
        load_id = send_load(77, address, 4, load_mask, 0, spacing);
        model.expect_outcome(load_id, EXPECT_FORWARD);
        writes.push_back(write_id);
        loads.push_back(load_id);
        wait_left(load_id, 200);
        latency = int'(first_response_at[load_id] - accepted_at[load_id]);
        if (first_response_at[load_id] < 0) latency = 999;
        if (latency > worst) worst = latency;
        if (latency > 7) fail($sformatf("forward of load %0d took %0d cycles", load_id, latency));
        cycles(10);
      end
    end
    $display("FIGURE forward_latency_cycles %0d", worst);

    // Only the youngest write may forward, and only when it covers the load.
    // The last load waits in S for the partial write ahead of it, so egress
    // is let go after it.
    begin
      int load_id;
      address = make_address(8'h12, 301, 0);
      void'(send_write(77, address, 4, 16'h00FF));
      void'(send_write(77, address, 6, FULL_MASK));
      load_id = send_load(77, address, 4, 16'hF000);
      model.expect_outcome(load_id, EXPECT_FORWARD);
      address = make_address(8'h12, 300, 0);
      void'(send_write(77, address, 4, FULL_MASK));
      void'(send_write(77, address, 5, 16'h00FF));
      load_id = send_load(77, address, 4, 16'h0003);
      model.expect_outcome(load_id, EXPECT_FORWARD);
      load_id = send_load(77, address, 4, 16'h0F00);
      model.expect_outcome(load_id, EXPECT_EGRESS);
      address = make_address(8'h12, 302, 0);
      load_id = send_load(77, address, 4, FULL_MASK);
      model.expect_outcome(load_id, EXPECT_EGRESS);
      void'(send_write(77, address, 4, FULL_MASK));
      void'(send_load(77, address, 4, FULL_MASK));
      cycles(60);
      egr_mode = READY_HIGH;
      wait_requests_sent();
      drain("forward rules");
    end

    // back-to-back forwards, response port stalled for a while
    egr_mode = READY_LOW;
    for (int i = 0; i < 10; i++) void'(send_write(77, make_address(8'h11, 600 + i, 0), 3));
    cycles(40);
    rsp_mode = READY_LOW;
    address = make_address(8'h13, 7, 0);
    void'(send_write(77, address, 9));
    for (int i = 0; i < 12; i++) begin
      int load_id;
      load_id = send_load(77, address, 9 + (i % 3), 16'(1 << i));
      model.expect_outcome(load_id, EXPECT_FORWARD);
    end
    cycles(60);
    rsp_mode = READY_RANDOM;
    rsp_percent = 40;
    cycles(80);
    drain("forward stall");

    // Every scoreboard entry in use at once, each forwarding to a load of
    // its own source or of one that differs in a single bit.
    rsp_mode = READY_HIGH;
    egr_mode = READY_LOW;
    for (int i = 0; i < 12; i++) void'(send_write(77, make_address(8'h11, 999, i), 3));
    cycles(30);
    for (int entry = 0; entry < scoreboard_entries - 2; entry++) begin
      void'(send_write(120 + entry % 5, make_address(8'h15, 40 + entry, 0), (entry * 5) % 64, 16'(random32()) | 16'h0101));
    end
    cycles(20);
    for (int entry = 0; entry < scoreboard_entries - 2; entry++) begin
      int load_id;
      int source;
      source = (entry * 5) % 64;
      if (entry % 2 == 1) source = source ^ (1 << ((entry / 2) % 6));
      load_id = send_load(120 + entry % 5, make_address(8'h15, 40 + entry, 0), source, 16'h0100);
      model.expect_outcome(load_id, EXPECT_FORWARD);
    end
    wait_requests_sent();
    cycles(40);
    axi_check(REG_CROSS);
    egr_mode = READY_HIGH;
    drain("scoreboard sweep");

    // Forwards mixed into a full-rate stream. One load in three forwards,
    // so the write buffer's read port is needed every cycle, and the
    // stream must still go in at close to one request a cycle.
    begin
      longint start;
      longint span;
      start = edges;
      for (int i = 0; i < 200; i++) begin
        address = make_address(8'h14, 2000 + i, 0);
        void'(send_write(300 + i % 16, address, i % 8));
        void'(send_write(400 + i % 16, make_address(8'h14, 3000 + i, 0), i % 8));
        void'(send_load(300 + i % 16, address, (i + 1) % 8));
      end
      wait_requests_sent();
      span = edges - start;
      $display("mixed stream: 600 requests in %0d cycles", span);
      if (span > 600 * 5 / 4 + 40) fail($sformatf("600 requests with one forward in three took %0d cycles", span));
    end
    drain("forward");
    forward_stream_share("forward stream");
    axi_check(REG_CROSS);
    check_all_registers(1);
  endtask

  function automatic longint axi_accept_edge();
    return axi_current.write ? aw_edge : ar_edge;
  endfunction

  // The AXI side follows the core into reset at an axi_clk edge between the
  // fall plus three and plus five. An access taken by the fall plus two and
  // still unanswered after the fall plus five must get SLVERR.
  function automatic void check_reset_response(longint fall);
    if (axi_accept_edge() <= fall + 2 && axi_last_edge > fall + 5 && axi_last_response != 2'b10) begin
      fail($sformatf("AXI access taken at %0d answered %0d at %0d, after the core reset at %0d",
                     axi_accept_edge(), axi_last_response, axi_last_edge, fall));
    end
    if (axi_last_response == 2'b00 && !axi_current.write) begin
      if (axi_current.address == REG_ID && axi_last_data != ID_VALUE) fail("ID read around a core reset returned wrong data");
      if (axi_current.address == REG_PARAMETERS && axi_last_data[31:8] != 24'h00_10_10) fail("PARAMETERS read around a core reset returned wrong data");
    end
  endfunction

  // With egress stopped behind one block, every other scoreboard entry must
  // take a new block. An entry that a grant failed to release shows here as a
  // write that cannot get in, and the covered load behind it never forwards.
  task automatic scoreboard_capacity(string when);
    int load_id;
    bit [43:0] address;
    egr_mode = READY_LOW;
    for (int i = 0; i < 12; i++) void'(send_write(77, make_address(8'h11, 999, i), 3));
    cycles(30);
    for (int entry = 0; entry < scoreboard_entries - 1; entry++) begin
      address = make_address(8'h16, 7000 + entry, 0);
      void'(send_write(130 + entry % 5, address, 3));
    end
    load_id = send_load(130 + (scoreboard_entries - 2) % 5, address, 4, 16'h0001);
    model.expect_outcome(load_id, EXPECT_FORWARD);
    wait_left(load_id, 200);
    if (left_at[load_id] < 0) fail($sformatf("%s: fewer than %0d scoreboard entries took a block", when, scoreboard_entries));
    egr_mode = READY_HIGH;
    drain(when);
  endtask

  // Every source fences and then loads. A counter left above zero holds its
  // source's load for good, and the drain reports it.
  task automatic fence_sweep(string when);
    drain(when);
    for (int source = 0; source < 64; source++) begin
      void'(send_fence(source));
      void'(send_load(source * 13 % 1024, make_address(8'h9F, 5000 + source, 0), source));
    end
    drain({when, ", fence sweep"});
  endtask

  // core reset alone, in traffic
  task automatic core_reset_case(int axi_kind, int offset, bit ack_inside);
    bit [1:0] response;
    bit [31:0] rdata;
    axi_command command;
    int ticket;
    longint fall;

    setup_windows();
    void'(push_request(OP_RESERVED, 44'h0, 5, 7, FULL_MASK, 0, 0, 512'h0));
    egr_mode = READY_RANDOM;
    egr_percent = 80;
    ack_delay_min = 30;
    ack_delay_max = 80;
    fork
      random_stream(100000);
    join_none
    cycles(150);

    // an AXI access still open when the core goes into reset
    if (axi_kind != 0) begin
      command.write = (axi_kind == 2);
      command.address = (axi_kind == 2) ? REG_VALUE_LO : REG_ID;
      command.data = 32'h1234_5678;
      command.strobe = 4'hF;
      command.check = 0;
      command.quiet = 0;
      axi_queue.push_back(command);
      axi_issued++;
      ticket = axi_issued;
    end
    cycles(offset);
    rst_n_request = 0;
    cycles(1);
    fall = core_fall_edge;
    cycles(4);
    if (ack_inside) ack_manual.push_back({16'h0, 2'b00, 8'd2, 6'd5});
    cycles(5);

    // keep a request waiting for the first cycle after the reset ends
    stream_stop = 1;
    void'(send_write(3, make_address(8'h00, 1, 0), 2));
    rst_n_request = 1;
    cycles(1);
    if (axi_kind != 0) begin
      int waited;
      waited = 0;
      while (axi_completed < ticket && waited < 200) begin
        cycles(1);
        waited++;
      end
      if (axi_completed < ticket) begin
        fail("AXI access open at the core reset got no response");
        axi_active = 0;
        axi_completed = ticket;
      end else begin
        check_reset_response(fall);
      end
      $display("core reset at %0d: AXI %s answered %0d at %0d", fall, (axi_kind == 2) ? "write" : "read",
               axi_last_response, axi_last_edge);
    end
    wait_requests_sent();
    cycles(30);

    // every register back at 0, acknowledgments during the reset dropped
    check_all_registers(1);
  endtask

  task automatic test_reset_core();
    int write_id;
    int fence_id;
    core_reset_case(1, 0, 1);
    drain_after_reset();
    core_reset_case(1, 1, 0);
    drain_after_reset();
    core_reset_case(2, 0, 0);
    drain_after_reset();
    core_reset_case(2, 2, 0);

    // late acknowledgments of writes sent before the reset
    begin
      bit any;
      any = 0;
      for (int s = 0; s < 64; s++) begin
        while (late_owed[s] > 0) begin
          int count;
          count = (late_owed[s] > 200) ? 200 : late_owed[s];
          ack_manual.push_back({16'h0, 2'b00, 8'(count), 6'(s)});
          late_owed[s] -= count;
          any = 1;
        end
      end
      ack_manual.push_back({16'h0, 2'b00, 8'd3, 6'd40});
    end
    cycles(30);
    axi_check(REG_STATUS);

    // the clamped counter lets a fence retire at once
    ack_auto = 0;
    fence_id = send_fence(40);
    write_id = send_write(40, make_address(8'h00, 77, 0), 40);
    void'(send_fence(40));
    void'(send_load(41, make_address(8'h00, 78, 0), 40));
    wait_left(write_id, 200);
    cycles(20);
    ack_auto = 1;
    drain("core reset");
    axi_write(REG_STATUS, 32'h7);
    axi_check(REG_STATUS);
  endtask

  task automatic drain_after_reset();
    drain("after core reset");
    for (int s = 0; s < 64; s++) late_owed[s] = 0;
  endtask

  // AXI4-Lite reset alone, in traffic
  task automatic test_reset_axi();
    setup_windows();
    void'(push_request(OP_RESERVED, 44'h0, 5, 7, FULL_MASK, 0, 0, 512'h0));
    fork
      random_stream(100000);
    join_none
    cycles(100);
    axi_check(REG_STATUS, 0);

    for (int offset = 0; offset < 6; offset++) begin
      axi_command command;
      int ticket;
      int waited;
      command.write = (offset % 3 != 2);
      command.address = (offset % 3 == 1) ? REG_COMMIT : ((offset % 3 == 0) ? REG_VALUE_LO : REG_ID);
      command.data = (offset % 3 == 1) ? 32'd7 : 32'hC0DE_0000 + 32'(offset);
      command.strobe = 4'hF;
      command.check = 1;
      command.quiet = 0;
      if (offset % 3 == 1) begin
        axi_write(REG_VALUE_LO, 32'h0000_1000 * offset);
        axi_write(REG_CONTROL, 32'h12);
      end
      axi_queue.push_back(command);
      axi_issued++;
      ticket = axi_issued;
      cycles(offset);
      axi_rst_n_request = 0;
      cycles(12);
      axi_rst_n_request = 1;
      waited = 0;
      while (axi_completed < ticket && waited < 200) begin
        cycles(1);
        waited++;
      end
      if (axi_completed < ticket) begin
        fail("AXI access restarted after the AXI reset got no response");
        axi_active = 0;
        axi_completed = ticket;
      end else if (axi_last_response != 2'b00) begin
        fail($sformatf("AXI access after the AXI reset answered %0d", axi_last_response));
      end
      axi_check(REG_VALUE_LO, 0);
      check_window(7);
      check_window(0);
    end
    stream_stop = 1;
    drain("AXI reset");
    check_all_registers(1);

    // Capture mode (scan_mode 1, scan_enable 0) with both resets released.
    // The reset pins then reach the flops directly, and the block must run
    // as in functional mode.
    begin
      @(drive_event);
      scan_mode = 1;
      cycles(8);
      axi_check(REG_ID);
      axi_write(REG_VALUE_LO, 32'h5CA4_0001);
      axi_check(REG_VALUE_LO, 0);
      void'(send_write(60, make_address(8'h66, 1, 0), 12));
      void'(send_load(60, make_address(8'h66, 1, 0), 12));
      drain("capture mode");
      axi_check(REG_STATUS, 0);
      @(drive_event);
      scan_mode = 0;
      cycles(4);
    end
  endtask

  // fences
  task automatic test_fence();
    longint start;
    longint span;
    int others;
    int held;
    int released;
    int first;
    int blocked;

    // one source fencing while seven others stream
    ack_delay_min = 20;
    ack_delay_max = 30;
    ack_idle_percent = 0;
    start = edges;
    for (int s = 0; s < 64; s++) source_egress[s] = 0;
    for (int i = 0; i < 1200; i++) begin
      int source;
      source = 1 + (i % 8);
      if (source == 1) begin
        if ((i / 8) % 8 == 1) void'(send_fence(1));
        else void'(send_write(200, make_address(8'h20, i % 5, 0), 1));
      end else begin
        void'(send_write(100 + source, make_address(8'h20, i % 7, 0), source));
      end
    end
    wait_requests_sent();
    span = edges - start;
    others = 0;
    for (int s = 2; s <= 8; s++) others += source_egress[s];
    $display("fence stream: %0d cycles for 1200 requests, %0d egress transfers of the other sources", span, others);
    if (span > 1200 + 1200 / 20) fail($sformatf("a fencing source slowed the others: 1200 requests took %0d cycles", span));
    drain("fence stream");

    // a fence after a posted write waits for its acknowledgment
    ack_auto = 0;
    first = send_write(60, make_address(8'h21, 1, 0), 10, FULL_MASK, 1);
    wait_left(first);
    void'(send_fence(10));
    blocked = send_write(61, make_address(8'h21, 2, 0), 10, FULL_MASK, 1);
    held = send_load(62, make_address(8'h21, 3, 0), 10);
    cycles(120);
    if (left_at[blocked] >= 0 || left_at[held] >= 0) fail("requests behind a fence left before the posted write was acknowledged");
    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd10});
    ack_owed[10] = 0;
    wait_left(blocked, 200);
    wait_left(held, 200);

    // coalesced and partial acknowledgments
    for (int i = 0; i < 5; i++) first = send_write(63, make_address(8'h21, 10 + i, 0), 11);
    wait_left(first);
    ack_owed[11] = 0;
    void'(send_fence(11));
    blocked = send_write(64, make_address(8'h21, 20, 0), 11);
    cycles(40);
    ack_manual.push_back({2'b00, 8'd2, 6'd11, 2'b00, 8'd2, 6'd11});
    cycles(60);
    if (left_at[blocked] >= 0) fail("a write behind a fence left after four of five acknowledgments");
    ack_manual.push_back({empty_lane(), 2'b00, 8'd1, 6'd11});
    wait_left(blocked, 200);

    // a fence with nothing outstanding retires
    released = send_write(65, make_address(8'h21, 30, 0), 12);
    wait_left(released);
    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd12});
    ack_owed[12] = 0;
    cycles(10);
    void'(send_fence(12));
    released = send_write(65, make_address(8'h21, 31, 0), 12);
    wait_left(released, 100);

    // another source's acknowledgment releases nothing
    first = send_write(66, make_address(8'h21, 40, 0), 13);
    void'(send_write(67, make_address(8'h21, 41, 0), 14));
    wait_left(first);
    cycles(10);
    void'(send_fence(13));
    blocked = send_load(66, make_address(8'h21, 42, 0), 13);
    cycles(20);
    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd14});
    cycles(60);
    if (left_at[blocked] >= 0) fail("an acknowledgment of source 14 released a fence of source 13");
    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd13});
    wait_left(blocked, 200);
    ack_owed[13] = 0;
    ack_owed[14] = 0;

    // a full hold queue stalls the port until the fence clears
    first = send_write(70, make_address(8'h22, 1, 0), 15);
    wait_left(first);
    ack_owed[15] = 0;
    void'(send_fence(15));
    for (int i = 0; i < 10; i++) blocked = send_load(71, make_address(8'h22, 10 + i, 0), 15);
    released = send_write(72, make_address(8'h22, 40, 0), 16);
    cycles(100);
    if (left_at[blocked] >= 0) fail("parked loads left before the fence cleared");
    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd15});
    wait_left(blocked, 300);
    wait_left(released, 300);

    ack_auto = 1;
    fence_sweep("fence");
    check_all_registers(1);
  endtask

  // window changes in traffic
  task automatic test_windows();
    bit [43:0] value_a;
    bit [43:0] value_b;
    bit [43:0] mask_a;
    bit [43:0] mask_b;

    random_regions = '{8'hA5, 8'h3C, 8'h00, 8'hFF, 8'h5A};
    random_own_class_percent = 10;
    random_fence_percent = 0;
    random_blocks = 4;
    fork
      random_stream(100000);
    join_none
    cycles(50);

    // no window at all: ordered
    program_window(0, {8'hA5, 36'h0}, {8'hFF, 36'h0}, 1, 1);
    check_window(0);
    program_window(1, {8'h3C, 36'h0}, {8'hFF, 36'h0}, 2, 1);
    program_window(2, {8'h00, 36'h0}, {8'hFF, 36'h0}, 0, 1);
    program_window(3, {8'h5A, 36'h0}, {8'hFF, 36'h0}, 1, 0);
    check_window(3);
    cycles(60);

    // first match wins
    program_window(0, {8'hFF, 36'h0}, {8'hF0, 36'h0}, 2, 1);
    program_window(1, {8'hFF, 36'h0}, {8'hFF, 36'h0}, 1, 1);
    cycles(60);

    // Old and new versions that differ in value and mask, so that a request
    // matched against a mix of the two gets a class of neither.
    value_a = {8'hA5, 36'h0};
    mask_a = {8'hFF, 36'h0};
    value_b = {8'h5A, 36'h0};
    mask_b = {8'hF0, 36'h0};
    for (int round = 0; round < 8; round++) begin
      program_window(4, (round % 2 == 0) ? value_a : value_b, (round % 2 == 0) ? mask_a : mask_b, 1 + round % 2, 1);
      check_window(4);
      cycles(random_below(20));
      axi_write(REG_VALUE_LO, random32());
      axi_write(REG_MASK_HI, random32());
      axi_write(REG_CONTROL, random32());
      cycles(20);
    end

    // low address bits, seen by the matcher and not by the scoreboard
    program_window(5, {8'h00, 30'h0, 6'h21}, {8'hFF, 30'h0, 6'h3F}, 1, 1);
    cycles(60);

    // fast commits
    axi_write(REG_VALUE_LO, 32'h0);
    axi_write(REG_VALUE_HI, 32'h3C0);
    axi_write(REG_MASK_LO, 32'h0);
    axi_write(REG_MASK_HI, 32'hFF0);
    for (int round = 0; round < 12; round++) begin
      axi_write(REG_CONTROL, 32'h10 | 32'(round % 4));
      axi_write(REG_COMMIT, 32'(6 + round % 3));
    end
    cycles(40);

    // every window index with every class, each first for its own region
    random_regions = '{8'h80, 8'h81, 8'h82, 8'h83, 8'h84, 8'h85, 8'h86, 8'h87,
                       8'h88, 8'h89, 8'h8A, 8'h8B, 8'h8C, 8'h8D, 8'h8E, 8'h8F, 8'h00};
    random_own_class_percent = 0;
    for (int pass = 0; pass < 4; pass++) begin
      for (int n = 0; n < 16; n++) begin
        if (pass == 0) begin
          program_window(n, {8'(8'h80 + n), 36'h0}, {8'hFF, 36'h0}, n % 4, 1);
        end else begin
          axi_write(REG_VALUE_HI, {20'h0, 8'(8'h80 + n), 4'h0});
          axi_write(REG_CONTROL, 32'h10 | 32'((n + pass) % 4));
          axi_write(REG_COMMIT, 32'(n));
        end
      end
      cycles(40);
    end
    for (int n = 0; n < 16; n++) check_window(n);

    // every window off again
    for (int n = 0; n < 16; n++) begin
      axi_write(REG_CONTROL, 32'h0);
      axi_write(REG_COMMIT, 32'(n));
    end
    cycles(60);
    stream_stop = 1;
    drain("windows");
    check_all_registers(1);
  endtask

  // Queue positions and scoreboard entries are handed out lowest first, so
  // with 17 short queues ahead, four long queues take positions 17 to 20.
  // Once the short ones have left, each long queue gets a write to a new
  // block, which takes a low scoreboard entry behind the queue's head. That
  // entry must be released at the grant of that write: a later load to the
  // block misses and leaves on egress.
  task automatic queue_positions(string when);
    int short_ids [$];
    int load_id;
    drain(when);
    egr_mode = READY_LOW;

    // fill the egress buffer, so nothing more is granted
    for (int i = 0; i < 4; i++) void'(send_write(89, make_address(8'h61, 1, i), 30));
    cycles(30);

    for (int i = 0; i < 17; i++) short_ids.push_back(send_write(200 + i, make_address(8'h62, 100 + i, 0), 30));
    for (int queue = 0; queue < 4; queue++) begin
      for (int i = 0; i < 10; i++) void'(send_write(300 + queue, make_address(8'h63, 200 + queue, i), 30));
    end
    wait_requests_sent();
    cycles(10);

    egr_mode = READY_HIGH;
    foreach (short_ids[i]) wait_left(short_ids[i], 400);
    egr_mode = READY_LOW;
    for (int queue = 0; queue < 4; queue++) void'(send_write(300 + queue, make_address(8'h64, 300 + queue, 0), 30));
    wait_requests_sent();
    drain(when);

    for (int queue = 0; queue < 4; queue++) begin
      load_id = send_load(300 + queue, make_address(8'h64, 300 + queue, 0), 30);
      model.expect_outcome(load_id, EXPECT_EGRESS);
    end
    drain({when, ", queue positions"});
  endtask

  // back-pressure on every ready
  task automatic test_backpressure();
    longint accepted_before;
    int last;
    bit [43:0] address;

    // random toggling of both readies
    egr_mode = READY_RANDOM;
    egr_percent = 50;
    rsp_mode = READY_RANDOM;
    rsp_percent = 50;
    random_blocks = 3;
    axi_random_ready = 1;
    random_stream(1500);
    wait_requests_sent();
    axi_check(REG_ID);
    axi_check(REG_STATUS, 0);

    // egress stopped in traffic: the block stops taking requests
    egr_mode = READY_LOW;
    random_fence_percent = 0;
    fork
      random_stream(100000);
    join_none
    cycles(400);
    accepted_before = accepted_total;
    cycles(100);
    if (accepted_total != accepted_before) fail("requests still accepted after 400 cycles with egress stopped");
    if (req_ready) fail("req_ready still 1 after 400 cycles with egress stopped");
    stream_stop = 1;
    egr_mode = READY_HIGH;
    drain("egress stopped");

    // 130 writes to one block with egress stopped
    egr_mode = READY_LOW;
    address = make_address(8'h44, 9, 0);
    for (int i = 0; i < 200; i++) last = send_write(12, address, i % 4);
    cycles(300);
    if (accepted_at[last] >= 0) fail("all 200 writes to one block were accepted with egress stopped");
    accepted_before = accepted_total;
    cycles(50);
    if (accepted_total != accepted_before) fail("writes to one block still accepted with egress stopped");
    egr_mode = READY_HIGH;
    drain("one block");

    // writes to more blocks than the scoreboard has entries
    egr_mode = READY_LOW;
    for (int i = 0; i < 60; i++) last = send_write(13 + i % 3, make_address(8'h45, i, 0), 5);
    cycles(200);
    if (accepted_at[last] >= 0) fail("60 writes to new blocks were all accepted with egress stopped");
    egr_mode = READY_HIGH;
    drain("scoreboard full");

    // every destination queue in use at once
    egr_mode = READY_LOW;
    for (int round = 0; round < 3; round++) begin
      for (int queue = 0; queue < scoreboard_entries - 2; queue++) begin
        last = send_write(queue * 33 + 1, make_address(8'h48, queue, round), queue % 64);
        if (round == 1) void'(send_load(queue * 33 + 1, make_address(8'h48, queue, 0), queue % 64, 16'h0001));
      end
    end
    cycles(150);
    egr_mode = READY_BURST;
    cycles(200);
    drain("all queues");
    scoreboard_capacity("all queues");
    queue_positions("queue positions");

    // loads that miss, with egress stopped
    egr_mode = READY_LOW;
    for (int i = 0; i < 40; i++) last = send_load(14, make_address(8'h46, i, 0), 6);
    cycles(200);
    if (accepted_at[last] >= 0) fail("40 missing loads were all accepted with egress stopped");
    egr_mode = READY_HIGH;
    drain("load queue full");

    // forwards with the response port stopped
    rsp_mode = READY_LOW;
    address = make_address(8'h47, 1, 0);
    egr_mode = READY_LOW;
    for (int i = 0; i < 8; i++) void'(send_write(15, make_address(8'h47, 100 + i, 0), 7));
    void'(send_write(15, address, 7));
    for (int i = 0; i < 30; i++) last = send_load(15, address, 7, 16'(1 << (i % 16)));
    cycles(200);
    if (accepted_at[last] >= 0) fail("30 forwards were all accepted with the response port stopped");
    rsp_mode = READY_RANDOM;
    rsp_percent = 30;
    egr_mode = READY_RANDOM;
    egr_percent = 30;
    cycles(200);
    axi_random_ready = 0;
    fence_sweep("response stopped");
    check_all_registers(1);
  endtask

  // design review cases
  task automatic test_review();
    bit [43:0] address;
    int load_id;
    int write_id;
    int last;

    // A1: back-to-back writes to one block, a grant next to the second write's
    // update, then a covered load; swept over the spacings
    for (int gap = 0; gap < 4; gap++) begin
      for (int load_gap = 0; load_gap < 4; load_gap++) begin
        address = make_address(8'h50, gap * 4 + load_gap, 0);
        void'(send_write(5, address, 1));
        write_id = send_write(5, address, 2, FULL_MASK, 0, gap);
        load_id = send_load(5, address, 3, FULL_MASK, 0, load_gap);
        last = send_load(5, address, 3, 16'h0001, 0, 2);
        wait_left(load_id, 200);
        wait_left(last, 200);
        cycles(3);
      end
    end
    drain("A1");

    // A2: the free list nearly empty, a covered load between a granted write
    // and a write that takes its slot
    for (int fill = 120; fill < 128; fill++) begin
      egr_mode = READY_LOW;
      for (int i = 0; i < fill; i++) void'(send_write(20 + i % 2, make_address(8'h51, i % 4, 0), 4));
      cycles(fill + 20);
      address = make_address(8'h52, fill, 0);
      write_id = send_write(30, address, 5);
      void'(send_load(31, make_address(8'h52, 900, 0), 5));
      load_id = send_load(30, address, 6);
      void'(send_write(32, make_address(8'h52, 901, 0), 7));
      void'(send_load(30, address, 6, 16'h00F0));
      cycles(fill % 4);
      egr_mode = READY_HIGH;
      drain("A2");
    end

    // A6: back-to-back forwards with the response port stopped
    rsp_mode = READY_LOW;
    egr_mode = READY_LOW;
    for (int i = 0; i < 10; i++) void'(send_write(33, make_address(8'h53, 50 + i, 0), 8));
    address = make_address(8'h53, 1, 0);
    void'(send_write(33, address, 8));
    for (int i = 0; i < 8; i++) begin
      load_id = send_load(33, address, 8);
      model.expect_outcome(load_id, EXPECT_FORWARD);
    end
    cycles(80);
    drain("A6");

    // B3: a source polls a flag block while writes stream; every write must
    // leave within a bound
    begin
      longint worst;
      worst = 0;
      for (int phase = 0; phase < 2; phase++) begin
        bit [43:0] flag;
        flag = make_address(8'h54, 7 + phase, 0);
        if (phase == 1) void'(send_write(40, flag, 9));
        for (int i = 0; i < 600; i++) begin
          if (i % 4 == 3) void'(send_write(41 + i % 5, make_address(8'h55, i % 11, 0), 10 + i % 3));
          else if (i % 97 == 50) void'(send_write(40, flag, 11));
          else void'(send_load(40, flag, 12));
          if (request_queue.size() > 4) begin
            cycles(1);
            if (model.oldest_pending_age(OP_WRITE) > worst) worst = model.oldest_pending_age(OP_WRITE);
          end
        end
        wait_requests_sent();
        drain("B3");
      end
      $display("polling: oldest pending write %0d cycles", worst);
      if (worst > egress_bound()) fail($sformatf("a write waited %0d cycles behind polling loads", worst));
    end

    // B8: reserved opcode and acknowledgment status
    void'(push_request(OP_RESERVED, make_address(8'h56, 1, 0), 50, 20, FULL_MASK, 0, 0, 512'h0));
    cycles(30);
    axi_check(REG_STATUS);
    ack_auto = 0;
    write_id = send_write(51, make_address(8'h56, 2, 0), 21);
    wait_left(write_id);
    ack_owed[21] = 0;
    ack_manual.push_back({2'b11, 8'd0, 6'd22, 2'b00, 8'd0, 6'd23});
    cycles(30);
    axi_check(REG_STATUS);
    ack_manual.push_back({16'h0, 2'b10, 8'd1, 6'd21});
    cycles(30);
    axi_check(REG_STATUS);
    axi_write(REG_STATUS, 32'h0000_0002);
    axi_check(REG_STATUS);
    axi_write(REG_STATUS, 32'h0000_0001, 4'h2);
    axi_check(REG_STATUS);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_check(REG_STATUS);
    ack_auto = 1;

    // B7: a clear of RESERVED_OPCODE swept across a reserved request
    for (int offset = 0; offset < 10; offset++) begin
      axi_command command;
      int ticket;
      void'(push_request(OP_RESERVED, make_address(8'h56, 3, 0), 50, 20, FULL_MASK, 0, 0, 512'h0));
      cycles(20);
      command.write = 1;
      command.address = REG_STATUS;
      command.data = 32'h1;
      command.strobe = 4'h1;
      command.check = 0;
      command.quiet = 0;
      axi_queue.push_back(command);
      axi_issued++;
      ticket = axi_issued;
      cycles(offset);
      void'(push_request(OP_RESERVED, make_address(8'h56, 3, 0), 50, 20, FULL_MASK, 0, 0, 512'h0));
      while (axi_completed < ticket) cycles(1);
      cycles(30);
      axi_check(REG_STATUS);
    end

    // registers: strobes, read-only and unlisted addresses, with address and
    // data offered apart and responses taken late
    axi_skew = 1;
    axi_random_ready = 1;
    axi_write(REG_VALUE_LO, 32'hFFFF_FFFF);
    axi_write(REG_VALUE_LO, 32'h1234_5678, 4'b0101);
    axi_check(REG_VALUE_LO);
    axi_write(REG_VALUE_HI, 32'hFFFF_FFFF);
    axi_check(REG_VALUE_HI);
    axi_write(REG_MASK_LO, 32'hA5A5_5A5A, 4'b1010);
    axi_write(REG_MASK_HI, 32'hFFFF_FFFF, 4'b0001);
    axi_write(REG_CONTROL, 32'hFFFF_FFFF);
    axi_check(REG_MASK_LO);
    axi_check(REG_MASK_HI);
    axi_check(REG_CONTROL);
    axi_write(REG_ID, 32'h0);
    axi_write(REG_PARAMETERS, 32'h0);
    axi_write(12'h104, 32'hFFFF_FFFF);
    axi_write(12'h200, 32'hFFFF_FFFF);
    axi_write(12'hFFC, 32'hFFFF_FFFF);
    axi_check(REG_ID);
    axi_check(REG_PARAMETERS);
    axi_check(12'h104);
    axi_check(12'h200);
    axi_check(12'hFFC);
    axi_check(12'h058);
    axi_check(REG_COMMIT);
    axi_write(REG_COMMIT, 32'hF);
    check_window(15);
    axi_write(REG_COMMIT, 32'h0, 4'h0);
    check_window(0);
    for (int i = 0; i < 24; i++) begin
      bit [11:0] address;
      address = 12'h040 + 12'(4 * random_below(5));
      axi_write(address, random32(), 4'(random32()));
      axi_check(address);
      axi_check(12'(4 * random_below(1024)), 0);
    end
    axi_skew = 0;
    axi_random_ready = 0;

    // cross-source forwards, counted and cleared
    egr_mode = READY_LOW;
    for (int i = 0; i < 8; i++) void'(send_write(34, make_address(8'h57, 50 + i, 0), 8));
    address = make_address(8'h57, 1, 0);
    void'(send_write(34, address, 30));
    for (int i = 0; i < 5; i++) begin
      load_id = send_load(34, address, 30 + i % 2);
      model.expect_outcome(load_id, EXPECT_FORWARD);
    end
    wait_requests_sent();
    cycles(40);
    axi_check(REG_CROSS);
    axi_write(REG_CROSS, 32'h0, 4'h1);
    axi_check(REG_CROSS);
    for (int i = 0; i < 3; i++) begin
      load_id = send_load(34, address, 40 + i);
      model.expect_outcome(load_id, EXPECT_FORWARD);
    end
    wait_requests_sent();
    cycles(40);
    axi_check(REG_CROSS);
    egr_mode = READY_HIGH;
    drain("cross-source");

    // A write to the block of a load still waiting in the load queue, for
    // each place in the queue. Only a few writes stop egress, so that the
    // write's queue is served early once egress resumes, and the block bits
    // are mostly ones so that every key bit of the compare is seen at 1.
    for (int fill = 2; fill < 7; fill++) begin
      for (int position = 0; position < 4; position++) begin
        egr_mode = READY_LOW;
        for (int i = 0; i < fill; i++) void'(send_write(36, make_address(8'h59, 900 + i, 0), 8));
        cycles(30);
        for (int i = 0; i < 4; i++) void'(send_load(37, {8'h59, ~30'(10 * position + i), 6'h0}, 9));
        void'(send_write(37, {8'h59, ~30'(10 * position + position), 6'h0}, 10));
        cycles(20);
        egr_mode = READY_HIGH;
        drain("load queue conflict");
      end
    end

    // a source counter at its maximum of 1023 holds the next write
    ack_auto = 0;
    for (int i = 0; i < 1024; i++) begin
      write_id = last;
      last = send_write(200 + i % 8, make_address(8'h58, i % 16, 0), 33);
    end
    wait_left(write_id, 3000);
    cycles(200);
    if (left_at[last] >= 0) fail("the 1024th unacknowledged write of one source left");
    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd33});
    wait_left(last, 300);
    ack_owed[33]--;
    ack_auto = 1;
    fence_sweep("counter maximum");
    check_all_registers(1);
  endtask

  // second review cases
  task automatic test_second_review();
    bit [43:0] address;
    int load_id;
    int write_id;
    int blocked [$];
    int last;

    // 1: delayed forwards while egress takes every other read, with the free
    // list empty and a write waiting for a slot
    for (int release_at = 0; release_at < 6; release_at++) begin
      int first_write;
      int second_write;
      egr_mode = READY_LOW;
      for (int i = 0; i < 124; i++) void'(send_write(80 + i % 3, make_address(8'h60, i % 2, 0), 1));
      first_write = send_write(84, make_address(8'h61, 1, 0), 2);
      second_write = send_write(85, make_address(8'h61, 2, 0), 2);
      cycles(160);
      load_id = send_load(84, make_address(8'h61, 1, 0), 3);
      last = send_load(85, make_address(8'h61, 2, 0), 3);
      for (int i = 0; i < 4; i++) void'(send_write(86, make_address(8'h61, 10 + i, 0), 4));
      cycles(release_at);
      egr_mode = READY_HIGH;
      wait_left(load_id, 400);
      wait_left(last, 400);
      drain("slot reuse");
    end

    // 2: a full hold queue and a ninth request held in S
    ack_auto = 0;
    write_id = send_write(90, make_address(8'h62, 1, 0), 5);
    wait_left(write_id);
    ack_owed[5] = 0;
    void'(send_fence(5));
    for (int i = 0; i < 9; i++) last = send_load(91, make_address(8'h62, 10 + i, 0), 5);
    cycles(60);
    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd5});
    wait_left(last, 300);
    ack_auto = 1;
    drain("hold queue full");

    // 3: a second fence inside the hold queue
    ack_auto = 0;
    write_id = send_write(92, make_address(8'h63, 1, 0), 5);
    wait_left(write_id);
    ack_owed[5] = 0;
    void'(send_fence(5));
    write_id = send_write(93, make_address(8'h63, 2, 0), 5, FULL_MASK, 3);
    void'(send_fence(5));
    blocked.push_back(send_write(93, make_address(8'h63, 3, 0), 5, FULL_MASK, 3));
    blocked.push_back(send_write(93, make_address(8'h63, 4, 0), 5, FULL_MASK, 3));
    cycles(40);
    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd5});
    wait_left(write_id, 200);
    ack_owed[5] = 0;
    cycles(60);
    foreach (blocked[i]) if (left_at[blocked[i]] >= 0) fail("a write passed a second fence before the write ahead of it was acknowledged");
    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd5});
    foreach (blocked[i]) wait_left(blocked[i], 200);
    ack_auto = 1;
    drain("second fence");

    // 4: AXI reset falling while a window commit is on its way to the core
    fork
      random_stream(100000);
    join_none
    for (int offset = 0; offset < 8; offset++) begin
      axi_command command;
      int ticket;
      int waited;
      axi_write(REG_VALUE_LO, 32'h0);
      axi_write(REG_VALUE_HI, 32'h0A5);
      axi_write(REG_MASK_HI, 32'hFF0);
      axi_write(REG_CONTROL, 32'h10 | 32'(1 + offset % 3));
      command.write = 1;
      command.address = REG_COMMIT;
      command.data = 32'(offset % 2);
      command.strobe = 4'hF;
      command.check = 0;
      command.quiet = 0;
      axi_queue.push_back(command);
      axi_issued++;
      ticket = axi_issued;
      cycles(offset / 2);
      axi_rst_n_request = 0;
      cycles(10);
      axi_rst_n_request = 1;
      waited = 0;
      while (axi_completed < ticket && waited < 200) begin
        cycles(1);
        waited++;
      end
      if (axi_completed < ticket) begin
        fail("window commit restarted after the AXI reset got no response");
        axi_active = 0;
        axi_completed = ticket;
      end
      check_window(offset % 2);
      for (int n = 2; n < 16; n++) axi_check(12'h100 + 12'(16 * n));
    end
    stream_stop = 1;
    drain("AXI reset and commit");

    // 5: a core reset with AXI accesses open, swept across the reset
    for (int offset = 0; offset < 4; offset++) begin
      axi_command command;
      int ticket;
      int waited;
      longint fall;
      command.write = offset % 2;
      command.address = (offset % 2) ? REG_VALUE_HI : REG_PARAMETERS;
      command.data = 32'h0000_0ABC;
      command.strobe = 4'hF;
      command.check = 0;
      command.quiet = 0;
      axi_queue.push_back(command);
      axi_issued++;
      ticket = axi_issued;
      cycles(offset / 2);
      rst_n_request = 0;
      cycles(1);
      fall = core_fall_edge;
      cycles(9);
      rst_n_request = 1;
      waited = 0;
      while (axi_completed < ticket && waited < 200) begin
        cycles(1);
        waited++;
      end
      if (axi_completed < ticket) begin
        fail("an AXI access open at a core reset got no response");
        axi_active = 0;
        axi_completed = ticket;
      end else begin
        check_reset_response(fall);
      end
      $display("core reset at %0d: AXI access answered %0d at %0d", fall, axi_last_response, axi_last_edge);
      cycles(20);
      for (int s = 0; s < 64; s++) ack_owed[s] = 0;
      check_all_registers(1);
    end
    drain("second review");
  endtask

  // counterexamples of the protocol models
  task automatic test_model_cases();
    bit [43:0] address;
    int load_id;
    int write_id;
    int first;
    int last;
    int ids [$];

    // MC1: the grant of W1 in the S cycle of W2, then a covered load
    for (int spacing = 0; spacing < 5; spacing++) begin
      address = make_address(8'h70, spacing, 0);
      void'(send_write(5, address, 1, FULL_MASK));
      write_id = send_write(5, address, 1, 16'h00FF, 0, spacing);
      load_id = send_load(5, address, 1, 16'h000F, 0, spacing);
      if (spacing == 0) model.expect_outcome(load_id, EXPECT_FORWARD);
      wait_left(load_id, 50);
      if (spacing == 0 && first_response_at[load_id] - accepted_at[load_id] > 7) fail("MC1: forward later than 7 cycles");
      drain("MC1");
    end

    // MC2: a grant that empties a queue while W2 is appended
    for (int spacing = 0; spacing < 5; spacing++) begin
      address = make_address(8'h71, spacing, 0);
      first = send_write(5, address, 1);
      write_id = send_write(5, address, 1, FULL_MASK, 0, spacing);
      load_id = send_load(5, address, 1, FULL_MASK, 0, 3);
      last = send_load(5, make_address(8'h71, 100 + spacing, 0), 1);
      wait_left(last, 50);
      wait_left(write_id, 50);
      wait_left(load_id, 50);
      drain("MC2");
    end

    // MC3: the last free slot, a grant and a covered load one cycle apart
    for (int spacing = 0; spacing < 5; spacing++) begin
      egr_mode = READY_LOW;
      for (int i = 0; i < 127; i++) void'(send_write(600 + i % 7, make_address(8'h72, i % 2, 0), 2));
      cycles(150);
      address = make_address(8'h73, spacing, 0);
      write_id = send_write(6, address, 3);
      cycles(10);
      egr_mode = READY_HIGH;
      load_id = send_load(6, address, 3, 16'h00FF, 0, spacing);
      void'(send_write(7, make_address(8'h73, 50 + spacing, 0), 3));
      wait_left(load_id, 400);
      drain("MC3");
    end

    // MC4: delayed forwards while egress reads every other cycle, free list empty
    for (int spacing = 0; spacing < 5; spacing++) begin
      int w1;
      int w;
      egr_mode = READY_LOW;
      for (int i = 0; i < 126; i++) void'(send_write(610 + i % 5, make_address(8'h74, i % 2, 0), 2));
      w1 = send_write(8, make_address(8'h75, 1, 0), 4);
      w = send_write(9, make_address(8'h75, 2, 0), 4);
      cycles(150);
      void'(send_write(10, make_address(8'h75, 3, 0), 5));
      ids.delete();
      ids.push_back(send_load(8, make_address(8'h75, 1, 0), 6));
      ids.push_back(send_load(9, make_address(8'h75, 2, 0), 6));
      cycles(spacing);
      egr_mode = READY_HIGH;
      foreach (ids[i]) wait_left(ids[i], 400);
      drain("MC4");
    end

    // MC5: full structures hold and lose nothing
    egr_mode = READY_LOW;
    for (int i = 0; i < 60; i++) last = send_load(11, make_address(8'h76, i, 0), 7);
    cycles(40);
    if (req_ready) fail("MC5a: req_ready still 1 after 40 cycles of missing loads with egress stopped");
    egr_mode = READY_HIGH;
    drain("MC5a");
    rsp_mode = READY_LOW;
    egr_mode = READY_LOW;
    for (int i = 0; i < 8; i++) void'(send_write(12, make_address(8'h77, 100 + i, 0), 7));
    address = make_address(8'h77, 1, 0);
    void'(send_write(12, address, 7));
    for (int i = 0; i < 60; i++) last = send_load(12, address, 7, 16'h0001);
    cycles(40);
    if (req_ready) fail("MC5b: req_ready still 1 after 40 cycles of forwards with the response port stopped");
    rsp_mode = READY_HIGH;
    egr_mode = READY_HIGH;
    drain("MC5b");
    egr_mode = READY_LOW;
    address = make_address(8'h78, 1, 0);
    for (int i = 0; i < 130; i++) last = send_write(13, address, 7);
    cycles(200);
    egr_mode = READY_HIGH;
    drain("MC5c");
    egr_mode = READY_LOW;
    for (int i = 0; i < 6; i++) last = send_load(14, make_address(8'h79, i, 0), 7);
    cycles(30);
    egr_mode = READY_HIGH;
    drain("MC5d");

    // MC6: polling loads every cycle, a write every fourth
    ids.delete();
    for (int i = 0; i < 200; i++) begin
      if (i % 4 == 3) ids.push_back(send_write(16, make_address(8'h7A, i, 0), 2));
      else void'(send_load(15, make_address(8'h7A, 9999, 0), 1));
    end
    wait_requests_sent();
    drain("MC6");
    foreach (ids[i]) begin
      if (left_at[ids[i]] - accepted_at[ids[i]] > 16) begin
        fail($sformatf("MC6: write %0d took %0d cycles behind polling loads", ids[i], left_at[ids[i]] - accepted_at[ids[i]]));
      end
    end

    // MC7: a fence of source 0 with its acknowledgment held back; source 1 streams
    begin
      longint start;
      ack_auto = 0;
      write_id = send_write(17, make_address(8'h7B, 1, 0), 0);
      wait_left(write_id);
      ack_owed[0] = 0;
      void'(send_fence(0));
      ids.delete();
      ids.push_back(send_write(18, make_address(8'h7B, 2, 0), 0));
      ids.push_back(send_load(18, make_address(8'h7B, 3, 0), 0));
      start = edges;
      for (int i = 0; i < 60; i++) last = send_write(19, make_address(8'h7B, 10 + i % 9, 0), 1);
      wait_left(last, 200);
      if (accepted_at[last] - accepted_at[last - 59] > 70) fail("MC7: a fence of source 0 slowed source 1");
      foreach (ids[i]) if (left_at[ids[i]] >= 0) fail("MC7: a request of source 0 left before its fence cleared");
      cycles(20);
      ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd0});
      foreach (ids[i]) wait_left(ids[i], 200);
      ack_auto = 1;
      drain("MC7");
    end

    // MC8: full hold queue with source 6 streaming after the ninth load
    ack_auto = 0;
    write_id = send_write(20, make_address(8'h7C, 1, 0), 5);
    wait_left(write_id);
    ack_owed[5] = 0;
    void'(send_fence(5));
    ids.delete();
    for (int i = 0; i < 9; i++) ids.push_back(send_load(21, make_address(8'h7C, 10 + i, 0), 5));
    for (int i = 0; i < 20; i++) last = send_load(22, make_address(8'h7C, 40 + i, 0), 6);
    cycles(40);
    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd5});
    foreach (ids[i]) wait_left(ids[i], 200);
    wait_left(last, 200);
    ack_auto = 1;
    drain("MC8");

    // MC9: a second fence among parked requests, W2's acknowledgment held back
    ack_auto = 0;
    first = send_write(23, make_address(8'h7D, 1, 0), 5);
    wait_left(first);
    ack_owed[5] = 0;
    void'(send_fence(5));
    write_id = send_write(24, make_address(8'h7D, 2, 0), 5, FULL_MASK, 3);
    void'(send_fence(5));
    ids.delete();
    ids.push_back(send_write(24, make_address(8'h7D, 3, 0), 5, FULL_MASK, 3));
    ids.push_back(send_write(24, make_address(8'h7D, 4, 0), 5, FULL_MASK, 3));
    cycles(30);
    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd5});
    wait_left(write_id, 200);
    ack_owed[5] = 0;
    cycles(50);
    foreach (ids[i]) if (left_at[ids[i]] >= 0) fail("MC9: a write passed the second fence");
    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd5});
    foreach (ids[i]) wait_left(ids[i], 200);
    if (left_at[ids[1]] < left_at[ids[0]]) fail("MC9: W4 left before W3");
    ack_auto = 1;
    drain("MC9");

    // MC10: a fence in S that must itself be parked behind a full hold queue
    ack_auto = 0;
    write_id = send_write(25, make_address(8'h7E, 1, 0), 5);
    wait_left(write_id);
    ack_owed[5] = 0;
    void'(send_fence(5));
    ids.delete();
    for (int i = 0; i < 8; i++) ids.push_back(send_load(26, make_address(8'h7E, 10 + i, 0), 5));
    void'(send_fence(5));
    ids.push_back(send_write(27, make_address(8'h7E, 30, 0), 5));
    ids.push_back(send_load(27, make_address(8'h7E, 31, 0), 5));
    cycles(40);
    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd5});
    foreach (ids[i]) wait_left(ids[i], 200);
    ack_auto = 1;
    drain("MC10");

    // MC11: the acknowledgment in the cycle of the fence, swept
    for (int offset = 0; offset < 7; offset++) begin
      int fence_id;
      longint acked;
      ack_auto = 0;
      write_id = send_write(28, make_address(8'h7F, offset, 0), 3);
      wait_left(write_id);
      ack_owed[3] = 0;
      fence_id = send_fence(3);
      load_id = send_load(29, make_address(8'h7F, 20 + offset, 0), 3);
      wait_accepted(fence_id);
      cycles(offset);
      ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd3});
      acked = edges + 1;
      wait_left(load_id, 100);
      if (left_at[load_id] - acked > 20) fail($sformatf("MC11: load left %0d cycles after the acknowledgment", left_at[load_id] - acked));
      ack_auto = 1;
      drain("MC11");
    end

    // MC12: late acknowledgments from a transaction layer not reset with the core
    ack_auto = 0;
    write_id = send_write(30, make_address(8'h60, 1, 0), 0);
    wait_left(write_id);
    cycles(5);
    rst_n_request = 0;
    cycles(6);
    rst_n_request = 1;
    cycles(8);
    for (int s = 0; s < 64; s++) ack_owed[s] = 0;
    write_id = send_write(31, make_address(8'h60, 2, 0), 0);
    void'(send_fence(0));
    load_id = send_load(32, make_address(8'h60, 3, 0), 0);
    wait_left(write_id);
    ack_owed[0] = 0;
    cycles(10);
    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd0});
    wait_left(load_id, 100);
    cycles(50);
    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd0});
    cycles(30);
    axi_check(REG_STATUS);
    ack_auto = 1;
    drain("MC12");

    // MC13: a write behind a load to its block, egress stopped
    egr_mode = READY_LOW;
    for (int i = 0; i < 10; i++) void'(send_write(33, make_address(8'h61, 100 + i, 0), 8));
    cycles(30);
    address = make_address(8'h61, 1, 0);
    load_id = send_load(34, address, 9);
    write_id = send_write(34, address, 9, FULL_MASK, 0, 1);
    cycles(30);
    egr_mode = READY_HIGH;
    wait_left(write_id, 200);
    if (left_at[load_id] < 0 || left_at[load_id] > left_at[write_id]) fail("MC13: the write left before the older load to its block");
    fence_sweep("model cases");
    check_all_registers(1);
  endtask

  // dense random traffic: few blocks, partial masks, many fences, slow
  // readies, and register traffic alongside
  task automatic test_stress();
    int requests;
    requests = 4000;
    void'($value$plusargs("requests=%d", requests));
    setup_windows();
    random_sources = 64;
    random_write_percent = 50;
    random_load_percent = 42;
    random_fence_percent = 8;
    random_partial_percent = 60;
    random_destinations = '{1, 2, 3, 4, 5, 6};
    random_regions = '{8'hA5, 8'h3C, 8'hFF};
    random_blocks = 3;
    egr_mode = READY_RANDOM;
    egr_percent = 60;
    rsp_mode = READY_RANDOM;
    rsp_percent = 60;
    ack_delay_min = 1;
    ack_delay_max = 60;
    axi_random_ready = 1;
    axi_skew = 1;
    stream_count = 0;
    fork
      random_stream(requests);
    join_none
    while (stream_count < requests) begin
      int region;
      region = random_regions[random_below(random_regions.size())];
      axi_check(REG_STATUS, 0);
      axi_check(REG_CROSS, 0);
      program_window(random_below(4), {8'(region), 28'h0, 8'(random32())}, {8'hFF, 28'h0, 8'(random32())},
                     random_below(4), random_below(4) != 0);
      egr_mode = (random_below(3) == 0) ? READY_BURST : READY_RANDOM;
      rsp_percent = 30 + random_below(70);
    end
    wait_requests_sent();
    axi_random_ready = 0;
    axi_skew = 0;
    fence_sweep("stress");
    scoreboard_capacity("stress");
    check_all_registers(1);
  endtask
