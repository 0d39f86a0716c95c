// Credited output buffer, the pin register and three entries behind it. The source takes a credit
// when it commits a transfer and gets it back when the transfer leaves the pins, so with four
// credits the buffer never overflows. An arriving transfer goes straight into the pin register when
// the buffer is empty and the register can load, and waits in the buffer otherwise.
module waxwing_credit_buffer #(
  parameter WIDTH = 608
) (
  input              clk,
  input              core_reset,
  input              scan_enable,

  input              credit_take,
  output             credit_available,

  input              arrive_valid,
  input  [WIDTH-1:0] arrive_data,

  output             out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data
);

  // Entries behind the pin register
  reg                pin_valid;
  reg  [2:0]         buffer_valid;
  reg  [2:0]         buffer_write_select;
  reg  [2:0]         buffer_read_select;
  wire [3*WIDTH-1:0] buffer_entry;

  wire out_load = ~pin_valid | out_ready;
  wire buffer_empty = ~|buffer_valid;
  wire buffer_pop = out_load & ~buffer_empty;
  wire buffer_push = arrive_valid & ~(out_load & buffer_empty);

  genvar entry;
  generate
    for (entry = 0; entry < 3; entry = entry + 1) begin : gen_buffer
      wire             gated_clk;
      reg  [WIDTH-1:0] transfer;

      waxwing_clock_gate u_gate (
        .clk(clk),
        .enable(buffer_push & buffer_write_select[entry]),
        .test_enable(scan_enable),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk) begin
        transfer <= arrive_data;
      end

      assign buffer_entry[WIDTH*entry +: WIDTH] = transfer;
    end
  endgenerate

  reg [WIDTH-1:0] buffer_head;
  integer position;

  always @(*) begin
    buffer_head = {WIDTH{1'b0}};
    for (position = 0; position < 3; position = position + 1) begin
      buffer_head = buffer_head | ({WIDTH{buffer_read_select[position]}} & buffer_entry[WIDTH*position +: WIDTH]);
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      buffer_valid <= 3'd0;
      buffer_write_select <= 3'd1;
      buffer_read_select <= 3'd1;
      pin_valid <= 1'b0;
    end else begin
      buffer_valid <= (buffer_valid & ~({3{buffer_pop}} & buffer_read_select)) | ({3{buffer_push}} & buffer_write_select);
      if (buffer_push) begin
        buffer_write_select <= {buffer_write_select[1:0], buffer_write_select[2]};
      end
      if (buffer_pop) begin
        buffer_read_select <= {buffer_read_select[1:0], buffer_read_select[2]};
      end
      if (out_load) begin
        pin_valid <= ~buffer_empty | arrive_valid;
      end
    end
  end

  // Pin register
  wire             pin_clk;
  reg  [WIDTH-1:0] pin_data;

  // out_ready only opens this gate and moves the buffer pointers.
  waxwing_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load & (~buffer_empty | arrive_valid)),
    .test_enable(scan_enable),
    .gated_clk(pin_clk)
  );

  always @(posedge pin_clk) begin
    pin_data <= buffer_empty ? arrive_data : buffer_head;
  end

  // Credits
  reg [2:0] credit;

  wire transfer_done = pin_valid & out_ready;

  always @(posedge clk) begin
    if (core_reset) begin
      credit <= 3'd4;
    end else begin
      credit <= credit - {2'd0, credit_take} + {2'd0, transfer_done};
    end
  end

  assign credit_available = credit != 3'd0;
  assign out_valid = pin_valid & ~core_reset;
  assign out_data = pin_data;

endmodule
