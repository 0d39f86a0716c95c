// Destination queues of pending writes, linked through the link array of the write buffer. Each
// valid queue holds its destination, its head and tail slots and the scoreboard entry of its head.
// A write that passes S is appended to the queue of its destination or opens a free one, and an
// egress grant takes the head. A grant that empties a queue in the cycle of an append leaves it
// valid, with the appended slot as head and tail.
module waxwing_queue_table #(
  parameter SCOREBOARD_ENTRIES = 24
) (
  input                                   clk,
  input                                   core_reset,

  input                                   write_pass,
  input  [9:0]                            s_destination,
  input  [6:0]                            s_slot,
  input  [$clog2(SCOREBOARD_ENTRIES)-1:0] write_entry,

  output                                  link_write,
  output [6:0]                            link_index,

  input  [SCOREBOARD_ENTRIES-1:0]         grant_queue,
  output [6:0]                            grant_slot,
  output [$clog2(SCOREBOARD_ENTRIES)-1:0] grant_entry,
  input  [6:0]                            link_next_slot,
  input  [$clog2(SCOREBOARD_ENTRIES)-1:0] link_next_entry,

  output [SCOREBOARD_ENTRIES-1:0]         queue_valid
);

  localparam ENTRY_BITS = $clog2(SCOREBOARD_ENTRIES);

  reg  [SCOREBOARD_ENTRIES-1:0]            valid;
  wire [SCOREBOARD_ENTRIES-1:0]            match;
  wire [SCOREBOARD_ENTRIES-1:0]            valid_next;
  wire [SCOREBOARD_ENTRIES*7-1:0]          head;
  wire [SCOREBOARD_ENTRIES*7-1:0]          tail;
  wire [SCOREBOARD_ENTRIES*ENTRY_BITS-1:0] head_entry;

  // Free queue
  wire [SCOREBOARD_ENTRIES-1:0] free_queue;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [SCOREBOARD_ENTRIES-1:0] free_lower;
  wire                          free_any;
  /* verilator lint_on UNUSEDSIGNAL */

  waxwing_priority #(
    .WIDTH(SCOREBOARD_ENTRIES)
  ) u_free_queue (
    .request(~valid),
    .grant(free_queue),
    .lower(free_lower),
    .any(free_any)
  );

  // A queue never runs out before the scoreboard does, because every destination with a
  // pending write also holds a scoreboard entry, and a write to a new destination holds in S
  // while the scoreboard is full.
  wire any_match = |match;

  genvar queue;
  generate
    for (queue = 0; queue < SCOREBOARD_ENTRIES; queue = queue + 1) begin : gen_queue
      reg [9:0]            destination_q;
      reg [6:0]            head_q;
      reg [6:0]            tail_q;
      reg [ENTRY_BITS-1:0] head_entry_q;

      wire last = head_q == tail_q;
      wire open = write_pass & ~any_match & free_queue[queue];
      wire append = open | (write_pass & match[queue]);
      wire granted = grant_queue[queue];

      assign match[queue] = valid[queue] & (destination_q == s_destination);

      always @(posedge clk) begin
        if (open) begin
          destination_q <= s_destination;
        end
        if (open | (granted & last & append)) begin
          head_q <= s_slot;
          head_entry_q <= write_entry;
        end else if (granted & ~last) begin
          head_q <= link_next_slot;
          head_entry_q <= link_next_entry;
        end
        if (append) begin
          tail_q <= s_slot;
        end
      end

      assign valid_next[queue] = open | (valid[queue] & ~(granted & last & ~append));
      assign head[7*queue +: 7] = head_q;
      assign tail[7*queue +: 7] = tail_q;
      assign head_entry[ENTRY_BITS*queue +: ENTRY_BITS] = head_entry_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset) begin
      valid <= {SCOREBOARD_ENTRIES{1'b0}};
    end else begin
      valid <= valid_next;
    end
  end

  // Tail of the matching queue, head of the granted one
  reg [6:0]            match_tail;
  reg [6:0]            granted_head;
  reg [ENTRY_BITS-1:0] granted_entry;
  integer position;

  always @(*) begin
    match_tail = 7'd0;
    granted_head = 7'd0;
    granted_entry = {ENTRY_BITS{1'b0}};
    for (position = 0; position < SCOREBOARD_ENTRIES; position = position + 1) begin
      match_tail = match_tail | ({7{match[position]}} & tail[7*position +: 7]);
      granted_head = granted_head | ({7{grant_queue[position]}} & head[7*position +: 7]);
      granted_entry = granted_entry | ({ENTRY_BITS{grant_queue[position]}} & head_entry[ENTRY_BITS*position +: ENTRY_BITS]);
    end
  end

  assign link_write = write_pass & any_match;
  assign link_index = match_tail;
  assign grant_slot = granted_head;
  assign grant_entry = granted_entry;
  assign queue_valid = valid;

endmodule
