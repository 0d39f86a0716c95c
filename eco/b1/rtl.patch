diff --git a/rtl/waxwing.v b/rtl/waxwing.v
index 4bd0975..fdac6df 100644
--- a/rtl/waxwing.v
+++ b/rtl/waxwing.v
@@ -74,9 +74,9 @@ module waxwing #(
     .reset(axi_reset)
   );
 
-  // Kept in u_scoreboard for the B1 metal change
+  // hold_s is kept in u_scoreboard for the B1 metal change
   wire hold_s;
-  wire forward_s;
+  wire forward_own_source;
 
   // Ingress, D and S stages
   wire         free_available;
@@ -191,6 +191,7 @@ module waxwing #(
   wire [ENTRY_BITS-1:0] write_entry;
   wire                  event_reserved_opcode;
   wire                  event_cross_source_forward;
+  wire                  event_fence_while_full;
 
   waxwing_scoreboard #(
     .SCOREBOARD_ENTRIES(SCOREBOARD_ENTRIES)
@@ -215,7 +216,7 @@ module waxwing #(
     .release_slot(grant_slot),
     .release_entry(grant_entry),
     .hold_s(hold_s),
-    .forward_s(forward_s),
+    .forward_own_source(forward_own_source),
     .head_ready(head_ready),
     .head_clear(head_clear),
     .park_push(park_push),
@@ -225,7 +226,8 @@ module waxwing #(
     .forward_slot(forward_slot),
     .write_entry(write_entry),
     .event_reserved_opcode(event_reserved_opcode),
-    .event_cross_source_forward(event_cross_source_forward)
+    .event_cross_source_forward(event_cross_source_forward),
+    .event_fence_while_full(event_fence_while_full)
   );
 
   // Source counters and fences
@@ -357,7 +359,7 @@ module waxwing #(
     .clk(clk),
     .core_reset(core_reset),
     .scan_enable(scan_enable),
-    .forward_s(forward_s),
+    .forward_s(forward_own_source),
     .forward_slot(forward_slot),
     .forward_header(s_applied_header),
     .response_credit(response_credit),
@@ -402,6 +404,7 @@ module waxwing #(
     .event_ack_error(event_ack_error),
     .event_underflow(event_underflow),
     .event_cross_source_forward(event_cross_source_forward),
+    .event_fence_while_full(event_fence_while_full),
     .commit_valid(commit_valid),
     .commit_index(commit_index),
     .commit_value(commit_value),
diff --git a/rtl/waxwing_axi_regs.v b/rtl/waxwing_axi_regs.v
index 7f816ec..2ef56e8 100644
--- a/rtl/waxwing_axi_regs.v
+++ b/rtl/waxwing_axi_regs.v
@@ -33,6 +33,7 @@ module waxwing_axi_regs #(
   input              event_ack_error,
   input              event_underflow,
   input              event_cross_source_forward,
+  input              event_fence_while_full,
 
   output             commit_valid,
   output [3:0]       commit_index,
@@ -264,6 +265,18 @@ module waxwing_axi_regs #(
     end
   end
 
+  // STATUS bit 7, FENCE_WHILE_FULL
+  reg  fence_while_full;
+  wire fence_while_full_clear = status_write_strobe & w_data[7];
+
+  always @(posedge clk) begin
+    if (core_reset) begin
+      fence_while_full <= 1'b0;
+    end else begin
+      fence_while_full <= (fence_while_full & ~fence_while_full_clear) | event_fence_while_full;
+    end
+  end
+
   // CROSS_SOURCE_FORWARDS
   // A forward in the cycle of a clear is counted after the clear.
   reg [15:0] cross_source_forwards;
@@ -338,7 +351,6 @@ module waxwing_axi_regs #(
   assign commit_enable = shadow_enable;
 
   // Read select of STATUS
-  // Bit 7 is reserved for a later revision and reads 0 here.
   (* keep *) wire status_bit7_read_select;
   wire status_read_decision = (ar_address == ADDRESS_STATUS);
 
@@ -347,7 +359,7 @@ module waxwing_axi_regs #(
     .out(status_bit7_read_select)
   );
 
-  wire [31:0] status_word = {24'd0, 1'b0, 4'd0, status} & {32{status_bit7_read_select}};
+  wire [31:0] status_word = {24'd0, fence_while_full, 4'd0, status} & {32{status_bit7_read_select}};
 
   // Window registers
   reg [43:0] selected_value;
@@ -407,6 +419,13 @@ module waxwing_axi_regs #(
     if (read_strobe) begin
       read_data <= register_word | status_word;
     end
+
+    // STATUS bit 7 joins at the D pin of read_data[7], after the load enable, because the metal
+    // change can reach nothing earlier in the mapped netlist. The flop may then also set between
+    // reads, where no response samples it.
+    if (status_word[7]) begin
+      read_data[7] <= 1'b1;
+    end
   end
 
   assign read_data_core = read_data;
diff --git a/rtl/waxwing_scoreboard.v b/rtl/waxwing_scoreboard.v
index 1188f8a..ebd5097 100644
--- a/rtl/waxwing_scoreboard.v
+++ b/rtl/waxwing_scoreboard.v
@@ -34,7 +34,7 @@ module waxwing_scoreboard #(
   input  [$clog2(SCOREBOARD_ENTRIES)-1:0] release_entry,
 
   (* keep *) output                       hold_s,
-  (* keep *) output                       forward_s,
+  output                                  forward_own_source,
 
   output                                  head_ready,
   output                                  head_clear,
@@ -45,13 +45,15 @@ module waxwing_scoreboard #(
   output [6:0]                            forward_slot,
   output [$clog2(SCOREBOARD_ENTRIES)-1:0] write_entry,
   output                                  event_reserved_opcode,
-  output                                  event_cross_source_forward
+  output                                  event_cross_source_forward,
+  output                                  event_fence_while_full
 );
 
   localparam ENTRY_BITS = $clog2(SCOREBOARD_ENTRIES);
 
-  // Nets kept whole for the B1 metal change, beside hold_s and forward_s. Each is driven through
-  // its own hierarchy boundary, so synthesis cannot rebuild a consumer from a copy of its logic.
+  // Nets kept whole for the B1 metal change, beside hold_s. Each is driven through its own
+  // hierarchy boundary, so synthesis cannot rebuild a consumer from a copy of its logic.
+  (* keep *) wire forward_s;
   (* keep *) wire same_source_s;
   (* keep *) wire fence_in_s;
   (* keep *) wire scoreboard_full;
@@ -203,7 +205,11 @@ module waxwing_scoreboard #(
   // request is no fence that passes S, so the head is also clear then.
   assign park_push = s_valid & park & (~hold_full | head_ready);
 
-  wire leave = forward_s | load_miss_push | write_pass | fence_execute | is_reserved | park_push;
+  // A load forwards only from a write of its own source. The leave term takes the gated forward
+  // too, so a covering write of another source holds the load like one that does not cover it.
+  assign forward_own_source = forward_s & same_source_s;
+
+  wire leave = forward_own_source | load_miss_push | write_pass | fence_execute | is_reserved | park_push;
 
   assign hold_decision = s_valid & ~leave;
 
@@ -236,6 +242,9 @@ module waxwing_scoreboard #(
 
   // Events
   assign event_reserved_opcode = is_reserved;
-  assign event_cross_source_forward = forward_s & ~same_source_s;
+  // Always 0, since the forward is gated. The gate and the counter behind it stay, because a metal
+  // change removes no cell.
+  assign event_cross_source_forward = forward_own_source & ~same_source_s;
+  assign event_fence_while_full = fence_in_s & scoreboard_full;
 
 endmodule
