// Request path from the west pins to the scoreboard stage. A request lands in a two-entry skid
// straight from the pins, moves to the decode stage D, where a write takes a free buffer slot and
// writes its data, and then to the scoreboard stage S. Requests of a fenced source wait in an
// eight-entry hold queue, and its head re-enters S ahead of D once its source is clear.
module waxwing_ingress (
  input          clk,
  input          core_reset,
  input          scan_enable,

  input          req_valid,
  output         req_ready,
  input  [95:0]  req_header,
  input  [511:0] req_data,

  input          free_available,
  input  [6:0]   free_slot,
  output         slot_allocate,

  output         d_write,
  output [6:0]   d_slot,
  output [511:0] d_data,
  output [43:0]  d_address,
  output [5:0]   d_source,

  input          hold_s,
  input          head_ready,
  input          head_clear,
  input          park_push,
  input          fence_bit_d,
  input          fence_set,
  input  [1:0]   window_class_s,
  output         load_from_d,
  output         load_from_hold,

  output         s_valid,
  output [95:0]  s_header,
  output [1:0]   s_class,
  output [95:0]  s_applied_header,
  output [6:0]   s_slot,
  output         s_park,

  output         hold_head_valid,
  output [5:0]   hold_head_source,
  output         hold_full
);

  localparam OPCODE_WRITE = 2'd1;

  // Skid at the pins
  reg  [1:0] skid_valid;
  reg  [1:0] skid_write_select;
  reg  [1:0] skid_read_select;
  reg        ready_q;

  wire [2*96-1:0]  skid_header;
  wire [2*512-1:0] skid_data;

  wire skid_push = req_valid & ready_q & ~core_reset;

  genvar entry;
  generate
    for (entry = 0; entry < 2; entry = entry + 1) begin : gen_skid
      wire        gated_clk;
      reg  [95:0]  header;
      reg  [511:0] data;

      waxwing_clock_gate u_gate (
        .clk(clk),
        .enable(skid_push & skid_write_select[entry]),
        .test_enable(scan_enable),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk) begin
        header <= req_header;
        data <= req_data;
      end

      assign skid_header[96*entry +: 96] = header;
      assign skid_data[512*entry +: 512] = data;
    end
  endgenerate

  wire [95:0]  skid_head_header = ({96{skid_read_select[0]}} & skid_header[95:0]) | ({96{skid_read_select[1]}} & skid_header[191:96]);
  wire [511:0] skid_head_data = ({512{skid_read_select[0]}} & skid_data[511:0]) | ({512{skid_read_select[1]}} & skid_data[1023:512]);
  wire         skid_head_valid = |(skid_valid & skid_read_select);
  wire         skid_head_write = skid_head_header[1:0] == OPCODE_WRITE;

  // Decode stage
  reg d_valid;

  wire d_take = ~d_valid | load_from_d;
  wire skid_pop = skid_head_valid & d_take & (~skid_head_write | free_available);

  assign slot_allocate = skid_pop & skid_head_write;

  wire [1:0] skid_valid_next = (skid_valid & ~({2{skid_pop}} & skid_read_select)) | ({2{skid_push}} & skid_write_select);

  always @(posedge clk) begin
    if (core_reset) begin
      skid_valid <= 2'b00;
      skid_write_select <= 2'b01;
      skid_read_select <= 2'b01;
      ready_q <= 1'b1;
    end else begin
      skid_valid <= skid_valid_next;
      if (skid_push) begin
        skid_write_select <= {skid_write_select[0], skid_write_select[1]};
      end
      if (skid_pop) begin
        skid_read_select <= {skid_read_select[0], skid_read_select[1]};
      end
      ready_q <= ~&skid_valid_next;
    end
  end

  assign req_ready = ready_q & ~core_reset;

  wire         d_clk;
  reg  [95:0]  d_header;
  reg  [511:0] d_data_q;
  reg  [6:0]   d_slot_q;

  waxwing_clock_gate u_d_gate (
    .clk(clk),
    .enable(skid_pop),
    .test_enable(scan_enable),
    .gated_clk(d_clk)
  );

  always @(posedge d_clk) begin
    d_header <= skid_head_header;
    d_data_q <= skid_head_data;
    d_slot_q <= free_slot;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= skid_pop | (d_valid & ~load_from_d);
    end
  end

  // The data macros take the write every cycle it sits in D. The slot is its own from D on, so
  // a repeated write while D is held is harmless, and the write enable stays off the hold path.
  assign d_write = d_valid & (d_header[1:0] == OPCODE_WRITE);
  assign d_slot = d_slot_q;
  assign d_data = d_data_q;
  assign d_address = d_header[45:2];
  assign d_source = d_header[61:56];

  // Hold queue
  reg [7:0] hold_valid;
  reg [7:0] hold_write_select;
  reg [7:0] hold_read_select;

  wire [8*103-1:0] hold_entry;
  wire [7:0]       hold_same_source;

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : gen_hold
      wire        gated_clk;
      reg  [95:0] header;
      reg  [6:0]  slot;

      waxwing_clock_gate u_gate (
        .clk(clk),
        .enable(park_push & hold_write_select[entry]),
        .test_enable(scan_enable),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk) begin
        header <= s_header;
        slot <= s_slot;
      end

      assign hold_entry[103*entry +: 103] = {slot, header};
      assign hold_same_source[entry] = hold_valid[entry] & (header[61:56] == d_header[61:56]);
    end
  endgenerate

  reg [102:0] hold_head;
  integer position;

  always @(*) begin
    hold_head = 103'd0;
    for (position = 0; position < 8; position = position + 1) begin
      hold_head = hold_head | ({103{hold_read_select[position]}} & hold_entry[103*position +: 103]);
    end
  end

  assign hold_head_valid = |(hold_valid & hold_read_select);

  // Source of the head, kept in its own register so the fence check of the head starts from a
  // flop. After a pop the next entry is the head, or the request parked in the same cycle if the
  // queue held only one.
  wire [7:0] hold_next_select = {hold_read_select[6:0], hold_read_select[7]};
  reg  [5:0] hold_next_source;
  reg  [5:0] hold_head_source_q;

  always @(*) begin
    hold_next_source = 6'd0;
    for (position = 0; position < 8; position = position + 1) begin
      hold_next_source = hold_next_source | ({6{hold_next_select[position]}} & hold_entry[103*position+56 +: 6]);
    end
  end

  always @(posedge clk) begin
    if (load_from_hold) begin
      hold_head_source_q <= |(hold_valid & hold_next_select) ? hold_next_source : s_header[61:56];
    end else if (~hold_head_valid) begin
      hold_head_source_q <= s_header[61:56];
    end
  end

  assign hold_head_source = hold_head_source_q;
  assign hold_full = &hold_valid;

  // Park decision for the request in D, taken into S with it, so that S starts from a flop. It
  // counts a fence bit set and a request parked at this edge by S. A fence bit that clears at
  // this edge still parks the request, which then re-enters at once.
  wire same_source_as_s = s_header[61:56] == d_header[61:56];
  wire park_d = (d_header[1:0] != 2'd3) & (fence_bit_d | (|hold_same_source) | ((fence_set | park_push) & same_source_as_s));

  // When the queue is full, a park and a pop share one entry, so the pop clears first.
  always @(posedge clk) begin
    if (core_reset) begin
      hold_valid <= 8'd0;
      hold_write_select <= 8'd1;
      hold_read_select <= 8'd1;
    end else begin
      hold_valid <= (hold_valid & ~({8{load_from_hold}} & hold_read_select)) | ({8{park_push}} & hold_write_select);
      if (park_push) begin
        hold_write_select <= {hold_write_select[6:0], hold_write_select[7]};
      end
      if (load_from_hold) begin
        hold_read_select <= {hold_read_select[6:0], hold_read_select[7]};
      end
    end
  end

  // Scoreboard stage register
  // A ready head that a fence passing S still blocks leaves S empty for one cycle, so the data
  // select can follow head_ready, which is shallower than head_clear.
  assign load_from_hold = ~hold_s & head_clear;
  assign load_from_d = ~hold_s & ~head_ready & d_valid;

  wire s_load = load_from_hold | load_from_d;

  wire        s_clk;
  reg  [95:0] s_header_q;
  reg  [6:0]  s_slot_q;
  reg         s_park_q;
  reg         s_valid_q;

  waxwing_clock_gate u_s_gate (
    .clk(clk),
    .enable(s_load),
    .test_enable(scan_enable),
    .gated_clk(s_clk)
  );

  // The source is selected by head_ready alone, so only the gate enable waits for the hold. A
  // request that has left the hold queue is never parked again.
  always @(posedge s_clk) begin
    s_header_q <= head_ready ? hold_head[95:0] : d_header;
    s_slot_q <= head_ready ? hold_head[102:96] : d_slot_q;
    s_park_q <= ~head_ready & park_d;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      s_valid_q <= 1'b0;
    end else begin
      s_valid_q <= hold_s | s_load;
    end
  end

  assign s_valid = s_valid_q;
  assign s_header = s_header_q;
  assign s_slot = s_slot_q;
  assign s_park = s_park_q;

  // Applied class
  assign s_class = (s_header_q[79:78] != 2'd0) ? s_header_q[79:78] : window_class_s;
  assign s_applied_header = {s_header_q[95:80], s_class, s_header_q[77:0]};

endmodule
