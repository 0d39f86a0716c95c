// Scoreboard and the decision of the S stage. Each entry holds one block (destination and
// address bits [43:6]) with the slot, dword mask and source of its youngest pending write. In one
// cycle the key in S is compared with every entry and with the load FIFO, and the request is
// forwarded, queued, parked or held while the entry is updated or allocated, so the next request
// sees the write. An entry is released in the grant cycle of its youngest write, unless a newer
// write to its block passes S in that cycle.
module waxwing_scoreboard #(
  parameter SCOREBOARD_ENTRIES = 24
) (
  input                                   clk,
  input                                   core_reset,
  input                                   scan_enable,

  input                                   s_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [95:0]                           s_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [6:0]                            s_slot,
  input                                   s_park,

  input                                   hold_full,
  input                                   hold_head_valid,
  input  [5:0]                            hold_head_source,
  input                                   fence_bit_head,
  input                                   counter_saturated_source,

  input  [3:0]                            load_fifo_valid,
  input  [4*48-1:0]                       load_fifo_key,
  input                                   load_fifo_full,
  input                                   response_credit,

  input                                   release_valid,
  input  [6:0]                            release_slot,
  input  [$clog2(SCOREBOARD_ENTRIES)-1:0] release_entry,

  (* keep *) output                       hold_s,
  (* keep *) output                       forward_s,

  output                                  head_ready,
  output                                  head_clear,
  output                                  park_push,
  output                                  write_pass,
  output                                  load_miss_push,
  output                                  fence_execute,
  output [6:0]                            forward_slot,
  output [$clog2(SCOREBOARD_ENTRIES)-1:0] write_entry,
  output                                  event_reserved_opcode,
  output                                  event_cross_source_forward
);

  localparam ENTRY_BITS = $clog2(SCOREBOARD_ENTRIES);

  // Nets kept whole for the B1 metal change, beside hold_s and forward_s. Each is driven through
  // its own hierarchy boundary, so synthesis cannot rebuild a consumer from a copy of its logic.
  (* keep *) wire same_source_s;
  (* keep *) wire fence_in_s;
  (* keep *) wire scoreboard_full;
  wire            hold_decision;
  wire            forward_decision;
  wire            same_source_decision;
  wire            fence_decision;
  wire            full_decision;

  waxwing_keep_net u_keep_hold_s (
    .in(hold_decision),
    .out(hold_s)
  );

  waxwing_keep_net u_keep_forward_s (
    .in(forward_decision),
    .out(forward_s)
  );

  waxwing_keep_net u_keep_same_source_s (
    .in(same_source_decision),
    .out(same_source_s)
  );

  waxwing_keep_net u_keep_fence_in_s (
    .in(fence_decision),
    .out(fence_in_s)
  );

  waxwing_keep_net u_keep_scoreboard_full (
    .in(full_decision),
    .out(scoreboard_full)
  );

  // Request fields
  wire [1:0]  opcode = s_header[1:0];
  wire [47:0] key = s_header[55:8];
  wire [5:0]  source = s_header[61:56];
  wire [15:0] mask = s_header[77:62];

  // Entries
  reg  [SCOREBOARD_ENTRIES-1:0]    entry_valid;
  wire [SCOREBOARD_ENTRIES-1:0]    entry_load;
  wire [SCOREBOARD_ENTRIES-1:0]    hit;
  wire [SCOREBOARD_ENTRIES-1:0]    release_match;
  wire [SCOREBOARD_ENTRIES-1:0]    entry_covers;
  wire [SCOREBOARD_ENTRIES-1:0]    entry_same_source;
  wire [SCOREBOARD_ENTRIES*7-1:0]  entry_slot;

  wire [SCOREBOARD_ENTRIES-1:0] release_select = {SCOREBOARD_ENTRIES{release_valid}} & ({{(SCOREBOARD_ENTRIES-1){1'b0}}, 1'b1} << release_entry);

  genvar entry;
  generate
    for (entry = 0; entry < SCOREBOARD_ENTRIES; entry = entry + 1) begin : gen_entry
      wire        gated_clk;
      reg  [47:0] key_q;
      reg  [6:0]  slot_q;
      reg  [15:0] mask_q;
      reg  [5:0]  source_q;

      waxwing_clock_gate u_gate (
        .clk(clk),
        .enable(entry_load[entry]),
        .test_enable(scan_enable),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk) begin
        key_q <= key;
        slot_q <= s_slot;
        mask_q <= mask;
        source_q <= source;
      end

      assign hit[entry] = entry_valid[entry] & (key_q == key);
      assign entry_covers[entry] = ~|(mask & ~mask_q);
      assign entry_same_source[entry] = source_q == source;
      assign release_match[entry] = release_select[entry] & (slot_q == release_slot);
      assign entry_slot[7*entry +: 7] = slot_q;
    end
  endgenerate

  // Hit reduction, at most one entry matches a key. Cover and source are compared in every
  // entry beside the key, so that only a 32-input OR stands between the hit and the decision.
  reg [6:0]  hit_slot;
  integer position;

  always @(*) begin
    hit_slot = 7'd0;
    for (position = 0; position < SCOREBOARD_ENTRIES; position = position + 1) begin
      hit_slot = hit_slot | ({7{hit[position]}} & entry_slot[7*position +: 7]);
    end
  end

  wire any_hit = |hit;
  wire covered = |(hit & entry_covers);

  // Loads still waiting for egress
  reg load_conflict;

  always @(*) begin
    load_conflict = 1'b0;
    for (position = 0; position < 4; position = position + 1) begin
      load_conflict = load_conflict | (load_fifo_valid[position] & (load_fifo_key[48*position +: 48] == key));
    end
  end

  // Free entry
  wire [SCOREBOARD_ENTRIES-1:0] free_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [SCOREBOARD_ENTRIES-1:0] free_lower;
  wire                          free_any;
  /* verilator lint_on UNUSEDSIGNAL */

  waxwing_priority #(
    .WIDTH(SCOREBOARD_ENTRIES)
  ) u_free_entry (
    .request(~entry_valid),
    .grant(free_entry),
    .lower(free_lower),
    .any(free_any)
  );

  assign full_decision = &entry_valid;

  // Decision
  wire is_load = s_valid & (opcode == 2'd0);
  wire is_write = s_valid & (opcode == 2'd1);
  wire is_reserved = s_valid & (opcode == 2'd3);

  assign fence_decision = s_valid & (opcode == 2'd2);

  // The park decision comes with the request from D. A reserved opcode has no order to keep, so
  // it never parks and retires at once.
  wire park = s_park;

  assign same_source_decision = |(hit & entry_same_source);
  assign forward_decision = is_load & ~park & covered & response_credit;
  assign load_miss_push = is_load & ~park & ~any_hit & ~load_fifo_full;
  assign write_pass = is_write & ~park & (any_hit | ~scoreboard_full) & ~load_conflict & ~counter_saturated_source;
  assign fence_execute = fence_in_s & ~park;

  // The fence bit of a fence in S is set only at the end of this cycle, so the head of its
  // source must wait one more cycle.
  assign head_ready = hold_head_valid & ~fence_bit_head;
  assign head_clear = head_ready & ~(fence_execute & (source == hold_head_source));

  // With the queue full, a ready head and the request in S change places in one cycle. A parking
  // request is no fence that passes S, so the head is also clear then.
  assign park_push = s_valid & park & (~hold_full | head_ready);

  wire leave = forward_s | load_miss_push | write_pass | fence_execute | is_reserved | park_push;

  assign hold_decision = s_valid & ~leave;

  // Entry update and allocation
  wire [SCOREBOARD_ENTRIES-1:0] target = any_hit ? hit : free_entry;

  assign entry_load = {SCOREBOARD_ENTRIES{write_pass}} & target;

  reg [ENTRY_BITS-1:0] target_number;

  always @(*) begin
    target_number = {ENTRY_BITS{1'b0}};
    for (position = 0; position < SCOREBOARD_ENTRIES; position = position + 1) begin
      target_number = target_number | ({ENTRY_BITS{target[position]}} & position[ENTRY_BITS-1:0]);
    end
  end

  assign write_entry = target_number;

  // A release loses to an update of the same entry in this cycle.
  always @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= {SCOREBOARD_ENTRIES{1'b0}};
    end else begin
      entry_valid <= (entry_valid & ~release_match) | entry_load;
    end
  end

  assign forward_slot = hit_slot;

  // Events
  assign event_reserved_opcode = is_reserved;
  assign event_cross_source_forward = forward_s & ~same_source_s;

endmodule
