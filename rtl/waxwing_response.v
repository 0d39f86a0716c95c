// Forward response path to the west pins. A load forwarded in S takes one of four credits and
// waits in the forward queue for the read port of the data macros. Its data arrives one cycle
// after the read and goes with the load's header into the response buffer, which is the pin
// register and three entries behind it. Four credits cover the loop from S to the pins, so
// back-to-back forwards do not stall while rsp_ready is 1.
module waxwing_response (
  input          clk,
  input          core_reset,
  input          scan_enable,

  input          forward_s,
  input  [6:0]   forward_slot,
  input  [95:0]  forward_header,
  output         response_credit,

  output         forward_request,
  output [6:0]   forward_request_slot,
  output [3:0]   forward_pending_valid,
  output [4*7-1:0] forward_pending_slot,
  input          forward_read,
  input  [511:0] read_data,

  output         rsp_valid,
  input          rsp_ready,
  output [95:0]  rsp_header,
  output [511:0] rsp_data
);

  // Forward queue, never more entries than credits
  reg  [3:0]       queue_valid;
  reg  [3:0]       queue_write_select;
  reg  [3:0]       queue_read_select;
  wire [4*103-1:0] queue_entry;

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : gen_queue
      wire        gated_clk;
      reg  [95:0] header;
      reg  [6:0]  slot;

      waxwing_clock_gate u_gate (
        .clk(clk),
        .enable(forward_s & queue_write_select[entry]),
        .test_enable(scan_enable),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk) begin
        header <= forward_header;
        slot <= forward_slot;
      end

      assign queue_entry[103*entry +: 103] = {slot, header};
      assign forward_pending_slot[7*entry +: 7] = slot;
    end
  endgenerate

  reg [102:0] queue_head;
  integer position;

  always @(*) begin
    queue_head = 103'd0;
    for (position = 0; position < 4; position = position + 1) begin
      queue_head = queue_head | ({103{queue_read_select[position]}} & queue_entry[103*position +: 103]);
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      queue_valid <= 4'd0;
      queue_write_select <= 4'd1;
      queue_read_select <= 4'd1;
    end else begin
      queue_valid <= (queue_valid & ~({4{forward_read}} & queue_read_select)) | ({4{forward_s}} & queue_write_select);
      if (forward_s) begin
        queue_write_select <= {queue_write_select[2:0], queue_write_select[3]};
      end
      if (forward_read) begin
        queue_read_select <= {queue_read_select[2:0], queue_read_select[3]};
      end
    end
  end

  assign forward_request = |queue_valid;
  assign forward_request_slot = queue_head[102:96];
  assign forward_pending_valid = queue_valid;

  // Read stage, the cycle in which the macros deliver
  reg         read_valid;
  wire        read_clk;
  reg  [95:0] read_header;

  always @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= forward_read;
    end
  end

  waxwing_clock_gate u_read_gate (
    .clk(clk),
    .enable(forward_read),
    .test_enable(scan_enable),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk) begin
    read_header <= queue_head[95:0];
  end

  // Response buffer behind the pin register
  reg              out_valid;
  reg  [2:0]       buffer_valid;
  reg  [2:0]       buffer_write_select;
  reg  [2:0]       buffer_read_select;
  wire [3*608-1:0] buffer_entry;

  wire out_load = ~out_valid | rsp_ready;
  wire buffer_empty = ~|buffer_valid;
  wire buffer_pop = out_load & ~buffer_empty;
  wire buffer_push = read_valid & ~(out_load & buffer_empty);

  generate
    for (entry = 0; entry < 3; entry = entry + 1) begin : gen_buffer
      wire         gated_clk;
      reg  [607:0] response;

      waxwing_clock_gate u_gate (
        .clk(clk),
        .enable(buffer_push & buffer_write_select[entry]),
        .test_enable(scan_enable),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk) begin
        response <= {read_header, read_data};
      end

      assign buffer_entry[608*entry +: 608] = response;
    end
  endgenerate

  reg [607:0] buffer_head;

  always @(*) begin
    buffer_head = 608'd0;
    for (position = 0; position < 3; position = position + 1) begin
      buffer_head = buffer_head | ({608{buffer_read_select[position]}} & buffer_entry[608*position +: 608]);
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      buffer_valid <= 3'd0;
      buffer_write_select <= 3'd1;
      buffer_read_select <= 3'd1;
      out_valid <= 1'b0;
    end else begin
      buffer_valid <= (buffer_valid & ~({3{buffer_pop}} & buffer_read_select)) | ({3{buffer_push}} & buffer_write_select);
      if (buffer_push) begin
        buffer_write_select <= {buffer_write_select[1:0], buffer_write_select[2]};
      end
      if (buffer_pop) begin
        buffer_read_select <= {buffer_read_select[1:0], buffer_read_select[2]};
      end
      if (out_load) begin
        out_valid <= ~buffer_empty | read_valid;
      end
    end
  end

  wire         out_clk;
  reg  [95:0]  out_header;
  reg  [511:0] out_data;

  // rsp_ready only opens this gate and moves the buffer pointers.
  waxwing_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load & (~buffer_empty | read_valid)),
    .test_enable(scan_enable),
    .gated_clk(out_clk)
  );

  always @(posedge out_clk) begin
    out_header <= buffer_empty ? read_header : buffer_head[607:512];
    out_data <= buffer_empty ? read_data : buffer_head[511:0];
  end

  // Credits
  reg [2:0] credit;

  wire response_done = out_valid & rsp_ready;

  always @(posedge clk) begin
    if (core_reset) begin
      credit <= 3'd4;
    end else begin
      credit <= credit - {2'd0, forward_s} + {2'd0, response_done};
    end
  end

  assign response_credit = credit != 3'd0;
  assign rsp_valid = out_valid & ~core_reset;
  assign rsp_header = out_header;
  assign rsp_data = out_data;

endmodule
