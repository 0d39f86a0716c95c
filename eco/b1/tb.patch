Revision B1 testbench: apply with patch -p1 to the parent of a copy of tb/ (make b1-bench-files)
--- a/tb/waxwing_tb.sv
+++ b/tb/waxwing_tb.sv
@@ -105,7 +105,7 @@
 
   localparam bit [15:0] FULL_MASK = 16'hFFFF;
 
-  waxwing_reference model;
+  waxwing_reference #(.REVISION_B1(1)) model;
   string  test_name;
   int     seed;
   bit     verbose;
@@ -486,6 +486,7 @@
         fail($sformatf("PARAMETERS reads %h", rdata));
       end
       scoreboard_entries = int'(rdata[7:0]);
+      model.scoreboard_entries = scoreboard_entries;
       return;
     end
     expected = model.register_value(address, loose, quiet, scoreboard_entries);
@@ -903,6 +904,7 @@
   endtask
 
   `include "waxwing_tests.svh"
+  `include "waxwing_b1_tests.svh"
 
   // watchdog
   longint watchdog_cycles;
@@ -1030,6 +1032,7 @@
       "second_review":  test_second_review();
       "model_cases":    test_model_cases();
       "stress":         test_stress();
+      "b1":             test_b1();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/waxwing_tests.svh
+++ b/tb/waxwing_tests.svh
@@ -145,7 +145,7 @@
           1: begin write_mask = 16'h00FF; load_mask = 16'h000F; end
           default: begin write_mask = FULL_MASK; load_mask = 16'h8001; end
         endcase
-        write_id = send_write(77, address, 4 + shape, write_mask);
+        write_id = send_write(77, address, 4, write_mask);
         load_id = send_load(77, address, 4, load_mask, 0, spacing);
         model.expect_outcome(load_id, EXPECT_FORWARD);
         writes.push_back(write_id);
@@ -197,7 +197,7 @@
     void'(send_write(77, address, 9));
     for (int i = 0; i < 12; i++) begin
       int load_id;
-      load_id = send_load(77, address, 9 + (i % 3), 16'(1 << i));
+      load_id = send_load(77, address, 9, 16'(1 << i));
       model.expect_outcome(load_id, EXPECT_FORWARD);
     end
     cycles(60);
@@ -207,7 +207,8 @@
     drain("forward stall");
 
     // Every scoreboard entry in use at once, each forwarding to a load of
-    // its own source or of one that differs in a single bit.
+    // its own source. A load of another source would hold S until egress
+    // resumes.
     rsp_mode = READY_HIGH;
     egr_mode = READY_LOW;
     for (int i = 0; i < 12; i++) void'(send_write(77, make_address(8'h11, 999, i), 3));
@@ -220,7 +221,6 @@
       int load_id;
       int source;
       source = (entry * 5) % 64;
-      if (entry % 2 == 1) source = source ^ (1 << ((entry / 2) % 6));
       load_id = send_load(120 + entry % 5, make_address(8'h15, 40 + entry, 0), source, 16'h0100);
       model.expect_outcome(load_id, EXPECT_FORWARD);
     end
@@ -241,7 +241,7 @@
         address = make_address(8'h14, 2000 + i, 0);
         void'(send_write(300 + i % 16, address, i % 8));
         void'(send_write(400 + i % 16, make_address(8'h14, 3000 + i, 0), i % 8));
-        void'(send_load(300 + i % 16, address, (i + 1) % 8));
+        void'(send_load(300 + i % 16, address, i % 8));
       end
       wait_requests_sent();
       span = edges - start;
@@ -285,7 +285,7 @@
       address = make_address(8'h16, 7000 + entry, 0);
       void'(send_write(130 + entry % 5, address, 3));
     end
-    load_id = send_load(130 + (scoreboard_entries - 2) % 5, address, 4, 16'h0001);
+    load_id = send_load(130 + (scoreboard_entries - 2) % 5, address, 3, 16'h0001);
     model.expect_outcome(load_id, EXPECT_FORWARD);
     wait_left(load_id, 200);
     if (left_at[load_id] < 0) fail($sformatf("%s: fewer than %0d scoreboard entries took a block", when, scoreboard_entries));
@@ -981,13 +981,13 @@
     axi_skew = 0;
     axi_random_ready = 0;
 
-    // cross-source forwards, counted and cleared
+    // CROSS_SOURCE_FORWARDS stays 0 while loads of the write's own source forward
     egr_mode = READY_LOW;
     for (int i = 0; i < 8; i++) void'(send_write(34, make_address(8'h57, 50 + i, 0), 8));
     address = make_address(8'h57, 1, 0);
     void'(send_write(34, address, 30));
     for (int i = 0; i < 5; i++) begin
-      load_id = send_load(34, address, 30 + i % 2);
+      load_id = send_load(34, address, 30);
       model.expect_outcome(load_id, EXPECT_FORWARD);
     end
     wait_requests_sent();
@@ -996,7 +996,7 @@
     axi_write(REG_CROSS, 32'h0, 4'h1);
     axi_check(REG_CROSS);
     for (int i = 0; i < 3; i++) begin
-      load_id = send_load(34, address, 40 + i);
+      load_id = send_load(34, address, 30);
       model.expect_outcome(load_id, EXPECT_FORWARD);
     end
     wait_requests_sent();
--- /dev/null
+++ b/tb/waxwing_b1_tests.svh
@@ -0,0 +1,522 @@
+// Revision B1 runs of waxwing_tb, included inside the module
+
+  int b1_block = 20000;
+
+  function automatic bit [43:0] b1_address(int region);
+    b1_block++;
+    return make_address(8'(region), b1_block, 0);
+  endfunction
+
+  // Egress stopped, eight loads that miss take the four egress credits and
+  // fill the four-entry load queue. No write is granted after this, so no
+  // scoreboard entry is released until egress resumes.
+  task automatic stop_grants(int source);
+    egr_mode = READY_LOW;
+    for (int i = 0; i < 8; i++) void'(send_load(500 + i, b1_address(8'h81), source));
+    wait_requests_sent();
+    cycles(30);
+  endtask
+
+  // Egress stopped behind eight writes to one block, which take the egress
+  // credits and leave the load queue empty.
+  task automatic stop_writes(int source);
+    bit [43:0] address;
+    egr_mode = READY_LOW;
+    address = b1_address(8'h81);
+    for (int i = 0; i < 8; i++) void'(send_write(499, address, source));
+    wait_requests_sent();
+    cycles(30);
+  endtask
+
+  // writes to new blocks, one scoreboard entry each
+  task automatic take_entries(int count, int source, output int ids [$]);
+    ids.delete();
+    for (int i = 0; i < count; i++) ids.push_back(send_write(600 + i, b1_address(8'h82), source));
+    wait_requests_sent();
+    cycles(20);
+  endtask
+
+  // STATUS checked by the model, and FENCE_WHILE_FULL held to the given value
+  // also where the model leaves it open
+  task automatic expect_status_bit7(bit value, string when);
+    bit [1:0] response;
+    bit [31:0] rdata;
+    axi_access(0, REG_STATUS, 32'h0, 4'h0, 1, 1, response, rdata);
+    if (response != 2'b00) fail($sformatf("%s: STATUS read answered %0d", when, response));
+    else if (rdata[7] != value) fail($sformatf("%s: FENCE_WHILE_FULL reads %0d, expected %0d", when, rdata[7], value));
+  endtask
+
+  function automatic void expect_stalled(int id, string when);
+    if (left_at[id] >= 0 || first_response_at[id] >= 0) begin
+      fail($sformatf("%s: load %0d left before the write of another source that it hits was granted", when, id));
+    end
+  endfunction
+
+  function automatic void expect_after(int first, int second, string when);
+    if (left_at[first] < 0 || left_at[second] < 0 || left_at[second] <= left_at[first]) begin
+      fail($sformatf("%s: request %0d left at %0d, not after request %0d at %0d", when, second, left_at[second],
+                     first, left_at[first]));
+    end
+  endfunction
+
+  // a load hitting a covering write of another source
+  task automatic b1_cross_source();
+    bit [43:0] address;
+    int write_id;
+    int load_id;
+    int own_load;
+    int later_write;
+    int later_load;
+    int other_load;
+    int older_write;
+
+    // Held in S until the write is granted, then out on egress after it. The
+    // load queue is empty, so a load that went there at once could leave
+    // first, and a load of the write's own source behind it could forward.
+    drain("b1 cross source");
+    stop_writes(39);
+    address = b1_address(8'h83);
+    write_id = send_write(120, address, 41);
+    load_id = send_load(120, address, 42);
+    own_load = send_load(120, address, 41);
+    later_write = send_write(120, address, 42, 16'h00FF);
+    later_load = send_load(120, address, 42, 16'h000F);
+    other_load = send_load(121, b1_address(8'h83), 43);
+    model.expect_outcome(load_id, EXPECT_EGRESS);
+    model.expect_outcome(later_load, EXPECT_FORWARD);
+    cycles(100);
+    expect_stalled(load_id, "cross source, full mask");
+    if (left_at[own_load] >= 0 || left_at[later_load] >= 0 || left_at[other_load] >= 0) begin
+      fail("cross source: a request behind the held load left first");
+    end
+    egr_mode = READY_HIGH;
+    wait_left(load_id, 300);
+    wait_left(own_load, 300);
+    wait_left(later_write, 300);
+    wait_left(later_load, 300);
+    wait_left(other_load, 300);
+    expect_after(write_id, load_id, "cross source, load after its write");
+    expect_after(write_id, own_load, "cross source, own-source load behind the held one");
+    expect_after(load_id, later_write, "cross source, later write after the load");
+    drain("b1 cross source, full mask");
+
+    // The youngest write decides, so an older write of the load's own source
+    // does not forward either.
+    stop_writes(39);
+    address = b1_address(8'h83);
+    older_write = send_write(122, address, 44);
+    write_id = send_write(122, address, 45, 16'h00FF);
+    load_id = send_load(122, address, 44, 16'h0003);
+    model.expect_outcome(load_id, EXPECT_EGRESS);
+    cycles(80);
+    expect_stalled(load_id, "cross source, partial mask over an own-source write");
+    egr_mode = READY_HIGH;
+    wait_left(load_id, 300);
+    expect_after(write_id, load_id, "cross source, partial mask");
+    expect_after(older_write, load_id, "cross source, older own-source write");
+    drain("b1 cross source, partial mask");
+
+    // swept across the grant of the write, egress running
+    for (int spacing = 0; spacing < 8; spacing++) begin
+      address = b1_address(8'h84);
+      write_id = send_write(123, address, 46);
+      load_id = send_load(123, address, 47, (spacing % 2 == 0) ? FULL_MASK : 16'h0F00, 0, spacing);
+      model.expect_outcome(load_id, EXPECT_EGRESS);
+      wait_left(load_id, 200);
+      expect_after(write_id, load_id, $sformatf("cross source, spacing %0d", spacing));
+      cycles(5);
+    end
+    drain("b1 cross source sweep");
+    axi_check(REG_CROSS);
+  endtask
+
+  // Forwards from the load's own source, uncontended, still within 7 cycles.
+  // Egress is stopped and backed up first, as in the forward run.
+  task automatic b1_same_source();
+    bit [43:0] address;
+    int write_id;
+    int load_id;
+    int latency;
+    int worst;
+
+    drain("b1 same source");
+    egr_mode = READY_LOW;
+    address = b1_address(8'h85);
+    for (int i = 0; i < 12; i++) void'(send_write(77, address, 3));
+    wait_requests_sent();
+    cycles(30);
+    worst = 0;
+    for (int spacing = 0; spacing < 6; spacing++) begin
+      for (int shape = 0; shape < 3; shape++) begin
+        address = b1_address(8'h86);
+        case (shape)
+          0: begin
+            write_id = send_write(78, address, 4);
+            load_id = send_load(78, address, 4, FULL_MASK, 0, spacing);
+          end
+          1: begin
+            write_id = send_write(78, address, 5, 16'h00FF);
+            load_id = send_load(78, address, 5, 16'h000F, 0, spacing);
+          end
+          default: begin
+            void'(send_write(78, address, 6));
+            write_id = send_write(78, address, 7);
+            load_id = send_load(78, address, 7, 16'h8001, 0, spacing);
+          end
+        endcase
+        model.expect_outcome(load_id, EXPECT_FORWARD);
+        wait_left(load_id, 200);
+        latency = (first_response_at[load_id] < 0) ? 999 : int'(first_response_at[load_id] - accepted_at[load_id]);
+        if (latency > worst) worst = latency;
+        if (latency > 7) fail($sformatf("same source: forward of load %0d took %0d cycles", load_id, latency));
+        cycles(10);
+      end
+    end
+    $display("b1 same source: worst forward latency %0d cycles", worst);
+    drain("b1 same source");
+    axi_check(REG_CROSS);
+  endtask
+
+  // FENCE_WHILE_FULL set, held, read and cleared
+  task automatic b1_status();
+    int ids [$];
+    int fence_id;
+    int own_write;
+    int parked [$];
+
+    // one entry free, then full without a fence, then a fence
+    drain("b1 status");
+    stop_grants(50);
+    take_entries(scoreboard_entries - 1, 51, ids);
+    void'(send_fence(52));
+    cycles(20);
+    expect_status_bit7(0, "a fence with one scoreboard entry free");
+    take_entries(1, 51, ids);
+    expect_status_bit7(0, "a full scoreboard without a fence");
+    fence_id = send_fence(52);
+    model.expect_full_scoreboard(fence_id);
+    cycles(20);
+    expect_status_bit7(1, "a fence with the scoreboard full");
+
+    // held once the scoreboard drains, and cleared only by a 1 in byte lane 0
+    egr_mode = READY_HIGH;
+    drain("b1 status, set");
+    expect_status_bit7(1, "after the scoreboard drained");
+    axi_write(REG_STATUS, 32'h0000_007F);
+    expect_status_bit7(1, "after a STATUS write with bit 7 at 0");
+    axi_write(REG_STATUS, 32'h0000_0080, 4'h2);
+    expect_status_bit7(1, "after a STATUS write without byte lane 0");
+    axi_write(REG_STATUS, 32'h0000_0080, 4'h1);
+    expect_status_bit7(0, "after a STATUS write with bit 7 at 1");
+    void'(send_fence(52));
+    cycles(20);
+    expect_status_bit7(0, "a fence with the scoreboard empty");
+
+    // A fence held in S, behind a full hold queue, sets the bit in every
+    // cycle that the scoreboard is full, so a clear then loses. Once the
+    // writes have left, the same held fence sets nothing.
+    ack_auto = 0;
+    stop_grants(50);
+    own_write = send_write(700, b1_address(8'h87), 53);
+    take_entries(scoreboard_entries - 2, 51, ids);
+    ids.push_back(own_write);
+    void'(send_fence(53));
+    cycles(20);
+    expect_status_bit7(0, "a fence that sets its source's fence bit, one entry free");
+    ids.push_back(send_write(701, b1_address(8'h87), 51));
+    for (int i = 0; i < 8; i++) parked.push_back(send_load(702, b1_address(8'h88), 53));
+    fence_id = send_fence(53);
+    model.expect_full_scoreboard(fence_id);
+    cycles(40);
+    expect_status_bit7(1, "a fence held in S with the scoreboard full");
+    axi_write(REG_STATUS, 32'h0000_0080);
+    expect_status_bit7(1, "a clear while a fence is held in S with the scoreboard full");
+    egr_mode = READY_HIGH;
+    foreach (ids[i]) wait_left(ids[i], 400);
+    cycles(20);
+    expect_status_bit7(1, "the held fence after the scoreboard drained");
+    axi_write(REG_STATUS, 32'h0000_0080);
+    cycles(20);
+    expect_status_bit7(0, "a fence held in S with the scoreboard no longer full");
+    foreach (parked[i]) if (left_at[parked[i]] >= 0) fail("a load parked behind the fence left before its acknowledgment");
+    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd53});
+    ack_owed[53] = 0;
+    foreach (parked[i]) wait_left(parked[i], 300);
+    ack_auto = 1;
+    drain("b1 status, held fence");
+    expect_status_bit7(0, "after the held fence passed");
+
+    // A fence parked while entries are free sets nothing, and sets the bit
+    // when it re-enters S with the scoreboard full.
+    ack_auto = 0;
+    own_write = send_write(703, b1_address(8'h8B), 55);
+    wait_left(own_write);
+    ack_owed[55] = 0;
+    stop_grants(50);
+    void'(send_fence(55));
+    void'(send_fence(55));
+    cycles(20);
+    take_entries(scoreboard_entries, 51, ids);
+    expect_status_bit7(0, "a fence parked while the scoreboard had free entries");
+    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd55});
+    cycles(30);
+    expect_status_bit7(1, "a parked fence that re-entered S with the scoreboard full");
+    ack_auto = 1;
+    drain("b1 status, parked fence");
+    axi_write(REG_STATUS, 32'h0000_0080);
+    expect_status_bit7(0, "after the parked fence");
+
+    // a fence parked with the scoreboard full
+    ack_auto = 0;
+    own_write = send_write(704, b1_address(8'h8C), 56);
+    wait_left(own_write);
+    ack_owed[56] = 0;
+    void'(send_fence(56));
+    stop_grants(50);
+    take_entries(scoreboard_entries, 51, ids);
+    expect_status_bit7(0, "a full scoreboard after a fence");
+    fence_id = send_fence(56);
+    model.expect_full_scoreboard(fence_id);
+    cycles(20);
+    expect_status_bit7(1, "a fence parked with the scoreboard full");
+    ack_manual.push_back({16'h0, 2'b00, 8'd1, 6'd56});
+    ack_auto = 1;
+    drain("b1 status, fence parked while full");
+    axi_write(REG_STATUS, 32'h0000_0080);
+    expect_status_bit7(0, "after the fence parked while full");
+  endtask
+
+  // A clear of bits 0 and 7 swept across a reserved request and a fence one
+  // cycle behind it, with the scoreboard full. Where the clear meets the
+  // fence it must lose, as it does against the reserved request one step
+  // later, so exactly one step reads bit 7 set and bit 0 clear.
+  task automatic b1_status_clear();
+    int ids [$];
+    int steps;
+    int seen [$];
+    string pattern;
+    int bit7_only;
+
+    drain("b1 status clear");
+    stop_grants(50);
+    take_entries(scoreboard_entries, 51, ids);
+    steps = 24;
+    pattern = "";
+    for (int offset = 0; offset < steps; offset++) begin
+      axi_command command;
+      int ticket;
+      int fence_id;
+      bit [1:0] response;
+      bit [31:0] rdata;
+      axi_write(REG_STATUS, 32'h0000_0081);
+      axi_access(0, REG_STATUS, 32'h0, 4'h0, 1, 1, response, rdata);
+      if ((rdata & 32'h81) != 0) fail($sformatf("status clear step %0d: STATUS reads %h before the step", offset, rdata));
+      while (edges % 2 != 0) cycles(1);
+      void'(push_request(OP_RESERVED, b1_address(8'h89), 60, 54, FULL_MASK, 0, offset, 512'h0));
+      fence_id = send_fence(54);
+      model.expect_full_scoreboard(fence_id);
+      cycles(6);
+      command.write = 1;
+      command.address = REG_STATUS;
+      command.data = 32'h0000_0081;
+      command.strobe = 4'h1;
+      command.check = 0;
+      command.quiet = 0;
+      axi_queue.push_back(command);
+      axi_issued++;
+      ticket = axi_issued;
+      while (axi_completed < ticket) cycles(1);
+      wait_accepted(fence_id, 100);
+      cycles(30);
+      axi_access(0, REG_STATUS, 32'h0, 4'h0, 1, 1, response, rdata);
+      seen.push_back(int'(rdata[0]) + 2 * int'(rdata[7]));
+      pattern = {pattern, $sformatf("%0d", seen[offset])};
+    end
+    $display("b1 status clear sweep (bit 0 + 2 x bit 7 per step): %s", pattern);
+
+    bit7_only = 0;
+    foreach (seen[i]) begin
+      if (seen[i] == 1) fail($sformatf("status clear step %0d: bit 0 set but bit 7 clear, though the fence came later", i));
+      if (seen[i] == 2) bit7_only++;
+      if (i > 0 && ((seen[i-1] & 1) > (seen[i] & 1) || (seen[i-1] & 2) > (seen[i] & 2))) begin
+        fail($sformatf("status clear step %0d: a later event was cleared where an earlier one held", i));
+      end
+    end
+    if (seen[0] != 0) fail("status clear sweep: the first step did not come before the clear");
+    if (seen[steps-1] != 3) fail("status clear sweep: the last step did not come after the clear");
+    if (bit7_only != 1) begin
+      fail($sformatf("status clear sweep: %0d steps read bit 7 alone, expected exactly 1 (a set wins over a clear in its cycle)",
+                     bit7_only));
+    end
+    egr_mode = READY_HIGH;
+    drain("b1 status clear");
+    axi_write(REG_STATUS, 32'h0000_0081);
+    expect_status_bit7(0, "after the sweep");
+  endtask
+
+  // A STATUS read swept across the same two events. A read samples every
+  // bit at one clk edge, so exactly one step sees bit 0 without bit 7.
+  task automatic b1_status_read();
+    int ids [$];
+    int steps;
+    int seen [$];
+    string pattern;
+    int bit0_only;
+
+    drain("b1 status read");
+    stop_grants(50);
+    take_entries(scoreboard_entries, 51, ids);
+    steps = 24;
+    pattern = "";
+    for (int offset = 0; offset < steps; offset++) begin
+      axi_command command;
+      int ticket;
+      int fence_id;
+      bit [1:0] response;
+      bit [31:0] rdata;
+      axi_write(REG_STATUS, 32'h0000_0081);
+      axi_access(0, REG_STATUS, 32'h0, 4'h0, 1, 1, response, rdata);
+      if ((rdata & 32'h81) != 0) fail($sformatf("status read step %0d: STATUS reads %h before the step", offset, rdata));
+      while (edges % 2 != 0) cycles(1);
+      void'(push_request(OP_RESERVED, b1_address(8'h89), 60, 54, FULL_MASK, 0, offset, 512'h0));
+      fence_id = send_fence(54);
+      model.expect_full_scoreboard(fence_id);
+      cycles(6);
+      command.write = 0;
+      command.address = REG_STATUS;
+      command.data = 0;
+      command.strobe = 0;
+      command.check = 1;
+      command.quiet = 1;
+      axi_queue.push_back(command);
+      axi_issued++;
+      ticket = axi_issued;
+      while (axi_completed < ticket) cycles(1);
+      seen.push_back(int'(axi_last_data[0]) + 2 * int'(axi_last_data[7]));
+      pattern = {pattern, $sformatf("%0d", seen[offset])};
+      wait_accepted(fence_id, 100);
+      cycles(30);
+    end
+    $display("b1 status read sweep (bit 0 + 2 x bit 7 per step): %s", pattern);
+
+    bit0_only = 0;
+    foreach (seen[i]) begin
+      if (seen[i] == 2) fail($sformatf("status read step %0d: bit 7 seen without bit 0, though the fence came later", i));
+      if (seen[i] == 1) bit0_only++;
+      if (i > 0 && ((seen[i-1] & 1) < (seen[i] & 1) || (seen[i-1] & 2) < (seen[i] & 2))) begin
+        fail($sformatf("status read step %0d: a later event was seen where an earlier one was not", i));
+      end
+    end
+    if (seen[0] != 3) fail("status read sweep: the first step's events were not seen");
+    if (seen[steps-1] != 0) fail("status read sweep: the last step's events were seen");
+    if (bit0_only != 1) begin
+      fail($sformatf("status read sweep: %0d steps saw bit 0 alone, expected exactly 1 (bit 7 is sampled with bits 0 to 2)",
+                     bit0_only));
+    end
+    egr_mode = READY_HIGH;
+    drain("b1 status read");
+    axi_write(REG_STATUS, 32'h0000_0081);
+    expect_status_bit7(0, "after the read sweep");
+  endtask
+
+  // Each reset alone in traffic, with an access in the first cycle after it
+  // ends. An AXI reset leaves the bit, a core reset clears it.
+  task automatic b1_resets();
+    int ids [$];
+    int fence_id;
+    axi_command command;
+    int ticket;
+    int waited;
+
+    drain("b1 resets");
+    stop_grants(50);
+    take_entries(scoreboard_entries, 51, ids);
+    fence_id = send_fence(52);
+    model.expect_full_scoreboard(fence_id);
+    cycles(20);
+    expect_status_bit7(1, "before the AXI reset");
+    egr_mode = READY_HIGH;
+    drain("b1 resets, set");
+
+    // AXI reset alone, in traffic without fences
+    random_fence_percent = 0;
+    fork
+      random_stream(100000);
+    join_none
+    cycles(100);
+    axi_rst_n_request = 0;
+    cycles(12);
+    axi_rst_n_request = 1;
+    expect_status_bit7(1, "in the first access after an AXI reset alone");
+    stream_stop = 1;
+    drain("b1 resets, AXI reset");
+    expect_status_bit7(1, "after an AXI reset alone, drained");
+
+    // core reset alone, with the bit set and its cause still present
+    default_traffic();
+    stop_grants(50);
+    take_entries(scoreboard_entries, 51, ids);
+    fence_id = send_fence(52);
+    model.expect_full_scoreboard(fence_id);
+    cycles(20);
+    egr_mode = READY_RANDOM;
+    egr_percent = 70;
+    fork
+      random_stream(100000);
+    join_none
+    cycles(100);
+    expect_status_bit7(1, "before the core reset");
+    rst_n_request = 0;
+    cycles(10);
+    stream_stop = 1;
+    void'(send_write(3, b1_address(8'h8A), 2));
+    command.write = 0;
+    command.address = REG_STATUS;
+    command.data = 0;
+    command.strobe = 0;
+    command.check = 1;
+    command.quiet = 1;
+    axi_queue.push_back(command);
+    axi_issued++;
+    ticket = axi_issued;
+    rst_n_request = 1;
+    waited = 0;
+    while (axi_completed < ticket && waited < 200) begin
+      cycles(1);
+      waited++;
+    end
+    if (axi_completed < ticket) begin
+      fail("the STATUS read held over the core reset got no response");
+      axi_active = 0;
+      axi_completed = ticket;
+    end else if (axi_last_response != 2'b00 || axi_last_data[7]) begin
+      fail($sformatf("first STATUS read after a core reset answered %0d with %h, expected OKAY and bit 7 clear",
+                     axi_last_response, axi_last_data));
+    end
+    drain_after_reset();
+    expect_status_bit7(0, "after a core reset, drained");
+  endtask
+
+  task automatic test_b1();
+    string only;
+    if (!$value$plusargs("case=%s", only)) only = "all";
+    case (only)
+      "all": begin
+        b1_cross_source();
+        b1_same_source();
+        b1_status();
+        b1_status_clear();
+        b1_status_read();
+        b1_resets();
+      end
+      "cross_source": b1_cross_source();
+      "same_source":  b1_same_source();
+      "status":       b1_status();
+      "status_clear": b1_status_clear();
+      "status_read":  b1_status_read();
+      "resets":       b1_resets();
+      default: fail($sformatf("unknown B1 case %s", only));
+    endcase
+    drain("b1");
+    check_all_registers(1);
+  endtask
