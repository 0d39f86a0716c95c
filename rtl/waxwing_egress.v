// Egress arbiter and the path to the east pins. At most one transfer is granted a cycle, and only
// against a credit of the four-entry east buffer, so a grant can issue every cycle without
// overflowing it. Destination queues are served in round robin, and while loads and writes both
// wait the load FIFO takes every other grant. A granted write reads its slot in the next cycle and
// lands in the east buffer one cycle later, and a granted load follows the same two stages with
// data 0, so transfers reach the pins in grant order.
module waxwing_egress #(
  parameter SCOREBOARD_ENTRIES = 24
) (
  input                           clk,
  input                           core_reset,
  input                           scan_enable,

  input  [SCOREBOARD_ENTRIES-1:0] queue_valid,
  output [SCOREBOARD_ENTRIES-1:0] grant_queue,
  output                          grant_write,
  input  [6:0]                    grant_slot,

  input                           load_push,
  input  [95:0]                   load_header,
  output [3:0]                    load_fifo_valid,
  output [4*48-1:0]               load_fifo_key,
  output                          load_fifo_full,

  output                          egress_request,
  output [6:0]                    egress_slot,
  input                           egress_read,
  input  [511:0]                  read_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [127:0]                  read_header,
  /* verilator lint_on UNUSEDSIGNAL */

  output                          egr_valid,
  input                           egr_ready,
  output [95:0]                   egr_header,
  output [511:0]                  egr_data
);

  // Load FIFO
  reg  [3:0]      load_valid;
  reg  [3:0]      load_write_select;
  reg  [3:0]      load_read_select;
  wire [4*96-1:0] load_entry;
  wire            load_pop;

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : gen_load
      wire        gated_clk;
      reg  [95:0] header;

      waxwing_clock_gate u_gate (
        .clk(clk),
        .enable(load_push & load_write_select[entry]),
        .test_enable(scan_enable),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk) begin
        header <= load_header;
      end

      assign load_entry[96*entry +: 96] = header;
      assign load_fifo_key[48*entry +: 48] = header[55:8];
    end
  endgenerate

  reg [95:0] load_head;
  integer position;

  always @(*) begin
    load_head = 96'd0;
    for (position = 0; position < 4; position = position + 1) begin
      load_head = load_head | ({96{load_read_select[position]}} & load_entry[96*position +: 96]);
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      load_valid <= 4'd0;
      load_write_select <= 4'd1;
      load_read_select <= 4'd1;
    end else begin
      load_valid <= (load_valid & ~({4{load_pop}} & load_read_select)) | ({4{load_push}} & load_write_select);
      if (load_push) begin
        load_write_select <= {load_write_select[2:0], load_write_select[3]};
      end
      if (load_pop) begin
        load_read_select <= {load_read_select[2:0], load_read_select[3]};
      end
    end
  end

  assign load_fifo_valid = load_valid;
  assign load_fifo_full = &load_valid;

  // Grant stage G holds one granted transfer until it has the read port
  reg        grant_valid;
  reg        grant_is_load;
  reg  [6:0] grant_slot_q;
  wire       credit_available;
  reg        last_grant_load;

  wire grant_leave = grant_valid & (grant_is_load | egress_read);
  wire grant_enable = credit_available & (~grant_valid | grant_leave);

  wire write_waiting = |queue_valid;
  wire load_waiting = |load_valid;
  wire choose_load = load_waiting & (~write_waiting | ~last_grant_load);

  assign load_pop = grant_enable & choose_load;
  assign grant_write = grant_enable & write_waiting & ~choose_load;

  // Round robin over the queues, starting above the last grant
  reg  [SCOREBOARD_ENTRIES-1:0] round_robin_mask;
  wire [SCOREBOARD_ENTRIES-1:0] masked_first;
  wire                          masked_any;
  wire [SCOREBOARD_ENTRIES-1:0] plain_first;
  wire [SCOREBOARD_ENTRIES-1:0] pick_lower;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [SCOREBOARD_ENTRIES-1:0] masked_lower;
  wire [SCOREBOARD_ENTRIES-1:0] plain_lower;
  wire                          plain_any;
  wire [SCOREBOARD_ENTRIES-1:0] pick_grant;
  wire                          pick_any;
  /* verilator lint_on UNUSEDSIGNAL */

  waxwing_priority #(
    .WIDTH(SCOREBOARD_ENTRIES)
  ) u_masked (
    .request(queue_valid & round_robin_mask),
    .grant(masked_first),
    .lower(masked_lower),
    .any(masked_any)
  );

  waxwing_priority #(
    .WIDTH(SCOREBOARD_ENTRIES)
  ) u_plain (
    .request(queue_valid),
    .grant(plain_first),
    .lower(plain_lower),
    .any(plain_any)
  );

  wire [SCOREBOARD_ENTRIES-1:0] pick = masked_any ? masked_first : plain_first;

  assign grant_queue = {SCOREBOARD_ENTRIES{grant_write}} & pick;

  // Next round starts above the queue just served
  waxwing_priority #(
    .WIDTH(SCOREBOARD_ENTRIES)
  ) u_next_mask (
    .request(pick),
    .grant(pick_grant),
    .lower(pick_lower),
    .any(pick_any)
  );

  wire grant_any = load_pop | grant_write;

  always @(posedge clk) begin
    if (core_reset) begin
      grant_valid <= 1'b0;
      round_robin_mask <= {SCOREBOARD_ENTRIES{1'b0}};
      last_grant_load <= 1'b0;
    end else begin
      grant_valid <= grant_any | (grant_valid & ~grant_leave);
      if (grant_write) begin
        round_robin_mask <= pick_lower;
      end
      if (grant_any) begin
        last_grant_load <= load_pop;
      end
    end
  end

  wire        grant_clk;
  reg  [95:0] grant_header;

  waxwing_clock_gate u_grant_gate (
    .clk(clk),
    .enable(grant_any),
    .test_enable(scan_enable),
    .gated_clk(grant_clk)
  );

  always @(posedge grant_clk) begin
    grant_is_load <= load_pop;
    grant_slot_q <= grant_slot;
    grant_header <= load_head;
  end

  assign egress_request = grant_valid & ~grant_is_load;
  assign egress_slot = grant_slot_q;

  // Read stage R, the cycle in which the macros deliver
  reg         read_valid;
  reg         read_is_load;
  wire        read_clk;
  reg  [95:0] read_load_header;

  always @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant_leave;
    end
  end

  waxwing_clock_gate u_read_gate (
    .clk(clk),
    .enable(grant_leave),
    .test_enable(scan_enable),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk) begin
    read_is_load <= grant_is_load;
    read_load_header <= grant_header;
  end

  // Header macro 1 holds header bits [95:64] and the applied class in [33:32].
  wire [95:0]  macro_header = {read_header[95:80], read_header[97:96], read_header[77:0]};
  wire [95:0]  arriving_header = read_is_load ? read_load_header : macro_header;
  wire [511:0] arriving_data = read_is_load ? 512'd0 : read_data;

  // East buffer
  wire [607:0] egr_transfer;

  waxwing_credit_buffer #(
    .WIDTH(608)
  ) u_east_buffer (
    .clk(clk),
    .core_reset(core_reset),
    .scan_enable(scan_enable),
    .credit_take(grant_any),
    .credit_available(credit_available),
    .arrive_valid(read_valid),
    .arrive_data({arriving_header, arriving_data}),
    .out_valid(egr_valid),
    .out_ready(egr_ready),
    .out_data(egr_transfer)
  );

  assign egr_header = egr_transfer[607:512];
  assign egr_data = egr_transfer[511:0];

endmodule
