// Waxwing-OE memory-semantic ordering engine, one NIC fabric port
module waxwing #(
  parameter SCOREBOARD_ENTRIES = 24
) (
  input          clk,
  input          axi_clk,
  input          rst_n,
  input          axi_rst_n,

  input          req_valid,
  output         req_ready,
  input  [95:0]  req_header,
  input  [511:0] req_data,

  output         rsp_valid,
  input          rsp_ready,
  output [95:0]  rsp_header,
  output [511:0] rsp_data,

  output         egr_valid,
  input          egr_ready,
  output [95:0]  egr_header,
  output [511:0] egr_data,

  input          ack_valid,
  input  [31:0]  ack_data,

  input  [11:0]  s_axi_awaddr,
  input          s_axi_awvalid,
  output         s_axi_awready,
  input  [31:0]  s_axi_wdata,
  input  [3:0]   s_axi_wstrb,
  input          s_axi_wvalid,
  output         s_axi_wready,
  output [1:0]   s_axi_bresp,
  output         s_axi_bvalid,
  input          s_axi_bready,
  input  [11:0]  s_axi_araddr,
  input          s_axi_arvalid,
  output         s_axi_arready,
  output [31:0]  s_axi_rdata,
  output [1:0]   s_axi_rresp,
  output         s_axi_rvalid,
  input          s_axi_rready,

  input          scan_enable,
  input          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [15:0]  scan_out
);

  localparam ENTRY_BITS = $clog2(SCOREBOARD_ENTRIES);

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // Resets
  wire core_reset;
  wire axi_reset;

  waxwing_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_pin(rst_n),
    .scan_mode(scan_mode),
    .reset(core_reset)
  );

  waxwing_reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .reset_n_pin(axi_rst_n),
    .scan_mode(scan_mode),
    .reset(axi_reset)
  );

  // Kept in u_scoreboard for the B1 metal change
  wire hold_s;
  wire forward_s;

  // Ingress, D and S stages
  wire         free_available;
  wire [6:0]   free_slot;
  wire         slot_allocate;
  wire         d_write;
  wire [6:0]   d_slot;
  wire [511:0] d_data;
  wire [43:0]  d_address;
  wire         head_ready;
  wire         head_clear;
  wire         park_push;
  wire [1:0]   window_class_s;
  wire         load_from_d;
  wire         load_from_hold;
  wire         s_valid;
  wire [95:0]  s_header;
  wire [1:0]   s_class;
  wire [95:0]  s_applied_header;
  wire [6:0]   s_slot;
  wire         s_park;
  wire [5:0]   d_source;
  wire         fence_bit_d;
  wire         fence_set;
  wire         hold_head_valid;
  wire [5:0]   hold_head_source;
  wire         hold_full;

  waxwing_ingress u_ingress (
    .clk(clk),
    .core_reset(core_reset),
    .scan_enable(scan_enable),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_header(req_header),
    .req_data(req_data),
    .free_available(free_available),
    .free_slot(free_slot),
    .slot_allocate(slot_allocate),
    .d_write(d_write),
    .d_slot(d_slot),
    .d_data(d_data),
    .d_address(d_address),
    .d_source(d_source),
    .hold_s(hold_s),
    .head_ready(head_ready),
    .head_clear(head_clear),
    .park_push(park_push),
    .fence_bit_d(fence_bit_d),
    .fence_set(fence_set),
    .window_class_s(window_class_s),
    .load_from_d(load_from_d),
    .load_from_hold(load_from_hold),
    .s_valid(s_valid),
    .s_header(s_header),
    .s_class(s_class),
    .s_applied_header(s_applied_header),
    .s_slot(s_slot),
    .s_park(s_park),
    .hold_head_valid(hold_head_valid),
    .hold_head_source(hold_head_source),
    .hold_full(hold_full)
  );

  // Address windows
  wire              commit_valid;
  wire [3:0]        commit_index;
  wire [43:0]       commit_value;
  wire [43:0]       commit_mask;
  wire [1:0]        commit_class;
  wire              commit_enable;
  wire [16*44-1:0]  window_value;
  wire [16*44-1:0]  window_mask;
  wire [31:0]       window_class;
  wire [15:0]       window_enable;

  waxwing_window_match u_window_match (
    .clk(clk),
    .core_reset(core_reset),
    .scan_enable(scan_enable),
    .address_d(d_address),
    .load_from_d(load_from_d),
    .load_from_hold(load_from_hold),
    .address_s(s_header[45:2]),
    .window_class_s(window_class_s),
    .commit_valid(commit_valid),
    .commit_index(commit_index),
    .commit_value(commit_value),
    .commit_mask(commit_mask),
    .commit_class(commit_class),
    .commit_enable(commit_enable),
    .window_value(window_value),
    .window_mask(window_mask),
    .window_class(window_class),
    .window_enable(window_enable)
  );

  // Scoreboard and S decision
  wire                  fence_bit_head;
  wire                  counter_saturated_source;
  wire [3:0]            load_fifo_valid;
  wire [4*48-1:0]       load_fifo_key;
  wire                  load_fifo_full;
  wire                  response_credit;
  wire                  grant_write;
  wire [6:0]            grant_slot;
  wire [ENTRY_BITS-1:0] grant_entry;
  wire                  write_pass;
  wire                  load_miss_push;
  wire                  fence_execute;
  wire [6:0]            forward_slot;
  wire [ENTRY_BITS-1:0] write_entry;
  wire                  event_reserved_opcode;
  wire                  event_cross_source_forward;

  waxwing_scoreboard #(
    .SCOREBOARD_ENTRIES(SCOREBOARD_ENTRIES)
  ) u_scoreboard (
    .clk(clk),
    .core_reset(core_reset),
    .scan_enable(scan_enable),
    .s_valid(s_valid),
    .s_header(s_header),
    .s_slot(s_slot),
    .s_park(s_park),
    .hold_full(hold_full),
    .hold_head_valid(hold_head_valid),
    .hold_head_source(hold_head_source),
    .fence_bit_head(fence_bit_head),
    .counter_saturated_source(counter_saturated_source),
    .load_fifo_valid(load_fifo_valid),
    .load_fifo_key(load_fifo_key),
    .load_fifo_full(load_fifo_full),
    .response_credit(response_credit),
    .release_valid(grant_write),
    .release_slot(grant_slot),
    .release_entry(grant_entry),
    .hold_s(hold_s),
    .forward_s(forward_s),
    .head_ready(head_ready),
    .head_clear(head_clear),
    .park_push(park_push),
    .write_pass(write_pass),
    .load_miss_push(load_miss_push),
    .fence_execute(fence_execute),
    .forward_slot(forward_slot),
    .write_entry(write_entry),
    .event_reserved_opcode(event_reserved_opcode),
    .event_cross_source_forward(event_cross_source_forward)
  );

  // Source counters and fences
  wire event_ack_error;
  wire event_underflow;

  waxwing_order_control u_order_control (
    .clk(clk),
    .core_reset(core_reset),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .write_pass(write_pass),
    .fence_execute(fence_execute),
    .s_source(s_header[61:56]),
    .d_source(d_source),
    .hold_head_source(hold_head_source),
    .fence_bit_d(fence_bit_d),
    .fence_set(fence_set),
    .fence_bit_head(fence_bit_head),
    .counter_saturated_source(counter_saturated_source),
    .event_ack_error(event_ack_error),
    .event_underflow(event_underflow)
  );

  // Destination queues
  wire                          link_write;
  wire [6:0]                    link_index;
  wire [SCOREBOARD_ENTRIES-1:0] grant_queue;
  wire [6:0]                    link_next_slot;
  wire [ENTRY_BITS-1:0]         link_next_entry;
  wire [SCOREBOARD_ENTRIES-1:0] queue_valid;

  waxwing_queue_table #(
    .SCOREBOARD_ENTRIES(SCOREBOARD_ENTRIES)
  ) u_queue_table (
    .clk(clk),
    .core_reset(core_reset),
    .write_pass(write_pass),
    .s_destination(s_header[55:46]),
    .s_slot(s_slot),
    .write_entry(write_entry),
    .link_write(link_write),
    .link_index(link_index),
    .grant_queue(grant_queue),
    .grant_slot(grant_slot),
    .grant_entry(grant_entry),
    .link_next_slot(link_next_slot),
    .link_next_entry(link_next_entry),
    .queue_valid(queue_valid)
  );

  // Write buffer
  wire         forward_request;
  wire [6:0]   forward_request_slot;
  wire [3:0]   forward_pending_valid;
  wire [4*7-1:0] forward_pending_slot;
  wire         egress_request;
  wire [6:0]   egress_slot;
  wire         forward_read;
  wire         egress_read;
  wire [511:0] read_data;
  wire [127:0] read_header;

  wire s_header_write = s_valid & (s_header[1:0] == 2'd1);

  waxwing_write_buffer #(
    .SCOREBOARD_ENTRIES(SCOREBOARD_ENTRIES)
  ) u_write_buffer (
    .clk(clk),
    .core_reset(core_reset),
    .scan_enable(scan_enable),
    .d_write(d_write),
    .d_slot(d_slot),
    .d_data(d_data),
    .s_write(s_header_write),
    .s_slot(s_slot),
    .s_header(s_header),
    .s_class(s_class),
    .slot_allocate(slot_allocate),
    .free_available(free_available),
    .free_slot(free_slot),
    .link_write(link_write),
    .link_index(link_index),
    .link_entry(write_entry),
    .link_read_slot(grant_slot),
    .link_next_slot(link_next_slot),
    .link_next_entry(link_next_entry),
    .forward_request(forward_request),
    .forward_slot(forward_request_slot),
    .forward_pending_valid(forward_pending_valid),
    .forward_pending_slot(forward_pending_slot),
    .egress_request(egress_request),
    .egress_slot(egress_slot),
    .forward_read(forward_read),
    .egress_read(egress_read),
    .read_data(read_data),
    .read_header(read_header)
  );

  // Egress
  waxwing_egress #(
    .SCOREBOARD_ENTRIES(SCOREBOARD_ENTRIES)
  ) u_egress (
    .clk(clk),
    .core_reset(core_reset),
    .scan_enable(scan_enable),
    .queue_valid(queue_valid),
    .grant_queue(grant_queue),
    .grant_write(grant_write),
    .grant_slot(grant_slot),
    .load_push(load_miss_push),
    .load_header(s_applied_header),
    .load_fifo_valid(load_fifo_valid),
    .load_fifo_key(load_fifo_key),
    .load_fifo_full(load_fifo_full),
    .egress_request(egress_request),
    .egress_slot(egress_slot),
    .egress_read(egress_read),
    .read_data(read_data),
    .read_header(read_header),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_header(egr_header),
    .egr_data(egr_data)
  );

  // Forward responses
  waxwing_response u_response (
    .clk(clk),
    .core_reset(core_reset),
    .scan_enable(scan_enable),
    .forward_s(forward_s),
    .forward_slot(forward_slot),
    .forward_header(s_applied_header),
    .response_credit(response_credit),
    .forward_request(forward_request),
    .forward_request_slot(forward_request_slot),
    .forward_pending_valid(forward_pending_valid),
    .forward_pending_slot(forward_pending_slot),
    .forward_read(forward_read),
    .read_data(read_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_header(rsp_header),
    .rsp_data(rsp_data)
  );

  // Registers
  waxwing_axi_regs #(
    .SCOREBOARD_ENTRIES(SCOREBOARD_ENTRIES)
  ) u_axi_regs (
    .axi_clk(axi_clk),
    .axi_reset(axi_reset),
    .clk(clk),
    .core_reset(core_reset),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .event_reserved_opcode(event_reserved_opcode),
    .event_ack_error(event_ack_error),
    .event_underflow(event_underflow),
    .event_cross_source_forward(event_cross_source_forward),
    .commit_valid(commit_valid),
    .commit_index(commit_index),
    .commit_value(commit_value),
    .commit_mask(commit_mask),
    .commit_class(commit_class),
    .commit_enable(commit_enable),
    .window_value(window_value),
    .window_mask(window_mask),
    .window_class(window_class),
    .window_enable(window_enable)
  );

endmodule
