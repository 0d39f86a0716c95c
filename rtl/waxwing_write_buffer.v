// Write buffer of 128 slots in eight data macros and two header macros, with the free list and
// the link array of the destination queues. Forward and egress reads share the one read port and
// alternate when both want it. A slot returns to the free list two cycles after its egress read,
// and that read waits while a forward of the same slot is still queued, so a forward never reads
// a slot that a new write has taken.
module waxwing_write_buffer #(
  parameter SCOREBOARD_ENTRIES = 24
) (
  input                                   clk,
  input                                   core_reset,
  input                                   scan_enable,

  input                                   d_write,
  input  [6:0]                            d_slot,
  input  [511:0]                          d_data,

  input                                   s_write,
  input  [6:0]                            s_slot,
  input  [95:0]                           s_header,
  input  [1:0]                            s_class,

  input                                   slot_allocate,
  output                                  free_available,
  output [6:0]                            free_slot,

  input                                   link_write,
  input  [6:0]                            link_index,
  input  [$clog2(SCOREBOARD_ENTRIES)-1:0] link_entry,
  input  [6:0]                            link_read_slot,
  output [6:0]                            link_next_slot,
  output [$clog2(SCOREBOARD_ENTRIES)-1:0] link_next_entry,

  input                                   forward_request,
  input  [6:0]                            forward_slot,
  input  [3:0]                            forward_pending_valid,
  input  [4*7-1:0]                        forward_pending_slot,
  input                                   egress_request,
  input  [6:0]                            egress_slot,
  output                                  forward_read,
  output                                  egress_read,

  output [511:0]                          read_data,
  output [127:0]                          read_header
);

  localparam ENTRY_BITS = $clog2(SCOREBOARD_ENTRIES);
  localparam LINK_BITS = 7 + ENTRY_BITS;

  // Free list
  reg  [127:0] free_map;
  wire [127:0] free_first;
  wire         free_any;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [127:0] free_lower;
  /* verilator lint_on UNUSEDSIGNAL */
  reg          return_valid_1;
  reg  [6:0]   return_slot_1;
  reg          return_valid_2;
  reg  [6:0]   return_slot_2;

  waxwing_priority #(
    .WIDTH(128)
  ) u_free_slot (
    .request(free_map),
    .grant(free_first),
    .lower(free_lower),
    .any(free_any)
  );

  reg [6:0] free_number;
  integer position;

  always @(*) begin
    free_number = 7'd0;
    for (position = 0; position < 128; position = position + 1) begin
      free_number = free_number | ({7{free_first[position]}} & position[6:0]);
    end
  end

  // Two free slots are taken ahead into a small queue, so that the free map is updated from
  // registered state and never waits for the hold decision of S.
  reg  [1:0] ahead_valid;
  reg  [1:0] ahead_write_select;
  reg  [1:0] ahead_read_select;
  reg  [6:0] ahead_slot_0;
  reg  [6:0] ahead_slot_1;

  wire ahead_fill = ~&ahead_valid & free_any;

  always @(posedge clk) begin
    if (core_reset) begin
      ahead_valid <= 2'b00;
      ahead_write_select <= 2'b01;
      ahead_read_select <= 2'b01;
    end else begin
      ahead_valid <= (ahead_valid & ~({2{slot_allocate}} & ahead_read_select)) | ({2{ahead_fill}} & ahead_write_select);
      if (ahead_fill) begin
        ahead_write_select <= {ahead_write_select[0], ahead_write_select[1]};
      end
      if (slot_allocate) begin
        ahead_read_select <= {ahead_read_select[0], ahead_read_select[1]};
      end
    end
  end

  always @(posedge clk) begin
    if (ahead_fill & ahead_write_select[0]) begin
      ahead_slot_0 <= free_number;
    end
    if (ahead_fill & ahead_write_select[1]) begin
      ahead_slot_1 <= free_number;
    end
  end

  assign free_available = |(ahead_valid & ahead_read_select);
  assign free_slot = ahead_read_select[0] ? ahead_slot_0 : ahead_slot_1;

  wire [127:0] return_select = {128{return_valid_2}} & ({127'd0, 1'b1} << return_slot_2);

  always @(posedge clk) begin
    if (core_reset) begin
      free_map <= {128{1'b1}};
    end else begin
      free_map <= (free_map & ~({128{ahead_fill}} & free_first)) | return_select;
    end
  end

  // Link array, the next slot of each queue and the scoreboard entry of that slot
  wire [127:0]             link_select = {128{link_write}} & ({127'd0, 1'b1} << link_index);
  wire [128*LINK_BITS-1:0] link_array;

  genvar slot;
  generate
    for (slot = 0; slot < 128; slot = slot + 1) begin : gen_link
      wire                 gated_clk;
      reg  [LINK_BITS-1:0] link_q;

      waxwing_clock_gate u_gate (
        .clk(clk),
        .enable(link_select[slot]),
        .test_enable(scan_enable),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk) begin
        link_q <= {link_entry, s_slot};
      end

      assign link_array[LINK_BITS*slot +: LINK_BITS] = link_q;
    end
  endgenerate

  wire [LINK_BITS-1:0] link_next = link_array[LINK_BITS*link_read_slot +: LINK_BITS];

  assign link_next_slot = link_next[6:0];
  assign link_next_entry = link_next[LINK_BITS-1:7];

  // Read port
  reg forward_turn;
  reg egress_blocked;

  always @(*) begin
    egress_blocked = 1'b0;
    for (position = 0; position < 4; position = position + 1) begin
      egress_blocked = egress_blocked | (forward_pending_valid[position] & (forward_pending_slot[7*position +: 7] == egress_slot));
    end
  end

  wire egress_want = egress_request & ~egress_blocked;

  assign forward_read = forward_request & (~egress_want | forward_turn);
  assign egress_read = egress_want & (~forward_request | ~forward_turn);

  wire       data_read = forward_read | egress_read;
  wire [6:0] read_slot = forward_read ? forward_slot : egress_slot;

  always @(posedge clk) begin
    if (core_reset) begin
      forward_turn <= 1'b0;
      return_valid_1 <= 1'b0;
      return_valid_2 <= 1'b0;
    end else begin
      if (forward_request & egress_want) begin
        forward_turn <= ~forward_turn;
      end
      return_valid_1 <= egress_read;
      return_valid_2 <= return_valid_1;
    end
  end

  always @(posedge clk) begin
    return_slot_1 <= egress_slot;
    return_slot_2 <= return_slot_1;
  end

  // Data macros, slice k holds bits [64k+63:64k]
  waxwing_sram u_data_slice_0 (
    .clk(clk),
    .scan_enable(scan_enable),
    .write_enable(d_write),
    .write_address(d_slot),
    .write_data(d_data[63:0]),
    .read_enable(data_read),
    .read_address(read_slot),
    .read_data(read_data[63:0])
  );

  waxwing_sram u_data_slice_1 (
    .clk(clk),
    .scan_enable(scan_enable),
    .write_enable(d_write),
    .write_address(d_slot),
    .write_data(d_data[127:64]),
    .read_enable(data_read),
    .read_address(read_slot),
    .read_data(read_data[127:64])
  );

  waxwing_sram u_data_slice_2 (
    .clk(clk),
    .scan_enable(scan_enable),
    .write_enable(d_write),
    .write_address(d_slot),
    .write_data(d_data[191:128]),
    .read_enable(data_read),
    .read_address(read_slot),
    .read_data(read_data[191:128])
  );

  waxwing_sram u_data_slice_3 (
    .clk(clk),
    .scan_enable(scan_enable),
    .write_enable(d_write),
    .write_address(d_slot),
    .write_data(d_data[255:192]),
    .read_enable(data_read),
    .read_address(read_slot),
    .read_data(read_data[255:192])
  );

  waxwing_sram u_data_slice_4 (
    .clk(clk),
    .scan_enable(scan_enable),
    .write_enable(d_write),
    .write_address(d_slot),
    .write_data(d_data[319:256]),
    .read_enable(data_read),
    .read_address(read_slot),
    .read_data(read_data[319:256])
  );

  waxwing_sram u_data_slice_5 (
    .clk(clk),
    .scan_enable(scan_enable),
    .write_enable(d_write),
    .write_address(d_slot),
    .write_data(d_data[383:320]),
    .read_enable(data_read),
    .read_address(read_slot),
    .read_data(read_data[383:320])
  );

  waxwing_sram u_data_slice_6 (
    .clk(clk),
    .scan_enable(scan_enable),
    .write_enable(d_write),
    .write_address(d_slot),
    .write_data(d_data[447:384]),
    .read_enable(data_read),
    .read_address(read_slot),
    .read_data(read_data[447:384])
  );

  waxwing_sram u_data_slice_7 (
    .clk(clk),
    .scan_enable(scan_enable),
    .write_enable(d_write),
    .write_address(d_slot),
    .write_data(d_data[511:448]),
    .read_enable(data_read),
    .read_address(read_slot),
    .read_data(read_data[511:448])
  );

  // Header macros, written in S and read only for egress
  waxwing_sram u_header_0 (
    .clk(clk),
    .scan_enable(scan_enable),
    .write_enable(s_write),
    .write_address(s_slot),
    .write_data(s_header[63:0]),
    .read_enable(egress_read),
    .read_address(egress_slot),
    .read_data(read_header[63:0])
  );

  waxwing_sram u_header_1 (
    .clk(clk),
    .scan_enable(scan_enable),
    .write_enable(s_write),
    .write_address(s_slot),
    .write_data({30'd0, s_class, s_header[95:64]}),
    .read_enable(egress_read),
    .read_address(egress_slot),
    .read_data(read_header[127:64])
  );

endmodule
