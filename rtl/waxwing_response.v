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

  // Response buffer
  wire [607:0] rsp_transfer;

  waxwing_credit_buffer #(
    .WIDTH(608)
  ) u_response_buffer (
    .clk(clk),
    .core_reset(core_reset),
    .scan_enable(scan_enable),
    .credit_take(forward_s),
    .credit_available(response_credit),
    .arrive_valid(read_valid),
    .arrive_data({read_header, read_data}),
    .out_valid(rsp_valid),
    .out_ready(rsp_ready),
    .out_data(rsp_transfer)
  );

  assign rsp_header = rsp_transfer[607:512];
  assign rsp_data = rsp_transfer[511:0];

endmodule
