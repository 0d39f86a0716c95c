// Per-source counters of unacknowledged writes and the fence bits. A counter rises when a write of
// its source passes S and falls by the counts of both acknowledgment lanes, clamping at zero. At
// most three counters change in a cycle, so the arithmetic is done once per lane and once for the
// source in S. A fence that executes in S while its source counter is not zero sets the fence
// bit, which clears once the counter reaches zero.
module waxwing_order_control (
  input        clk,
  input        core_reset,

  input        ack_valid,
  input [31:0] ack_data,

  input        write_pass,
  input        fence_execute,
  input  [5:0] s_source,
  input  [5:0] d_source,
  input  [5:0] hold_head_source,

  output       fence_bit_d,
  output       fence_set,
  output       fence_bit_head,
  output       counter_saturated_source,
  output       event_ack_error,
  output       event_underflow
);

  // Acknowledgment register at the pins, cleared while the core is in reset
  reg        ack_valid_q;
  reg [31:0] ack_data_q;

  always @(posedge clk) begin
    if (core_reset) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid;
    end
    ack_data_q <= ack_data;
  end

  // Lanes
  wire [5:0] lane0_source_in = ack_data_q[5:0];
  wire [7:0] lane0_count_in = ack_data_q[13:6];
  wire [1:0] lane0_status = ack_data_q[15:14];
  wire [5:0] lane1_source_in = ack_data_q[21:16];
  wire [7:0] lane1_count_in = ack_data_q[29:22];
  wire [1:0] lane1_status = ack_data_q[31:30];

  wire lane0_active = ack_valid_q & (lane0_count_in != 8'd0);
  wire lane1_active = ack_valid_q & (lane1_count_in != 8'd0);
  wire lanes_merged = lane0_active & lane1_active & (lane0_source_in == lane1_source_in);

  // Decoded lanes, one cycle behind the pins, with a one-hot select of each lane's source. Both
  // lanes on one source are applied together through lane 0.
  reg [63:0] lane0_select;
  reg [63:0] lane1_select;
  reg        apply0;
  reg        apply1;
  reg [8:0]  decrement0;
  reg [7:0]  lane1_count;

  always @(posedge clk) begin
    if (core_reset) begin
      lane0_select <= 64'd0;
      lane1_select <= 64'd0;
      apply0 <= 1'b0;
      apply1 <= 1'b0;
    end else begin
      lane0_select <= {64{lane0_active}} & (64'd1 << lane0_source_in);
      lane1_select <= {64{lane1_active & ~lanes_merged}} & (64'd1 << lane1_source_in);
      apply0 <= lane0_active;
      apply1 <= lane1_active & ~lanes_merged;
    end
    decrement0 <= lanes_merged ? ({1'b0, lane0_count_in} + {1'b0, lane1_count_in}) : {1'b0, lane0_count_in};
    lane1_count <= lane1_count_in;
  end

  // Counters
  wire [64*10-1:0] counter_flat;
  wire [63:0]      nonzero;
  wire [63:0]      source_select = 64'd1 << s_source;

  reg [9:0] counter_lane0;
  reg [9:0] counter_lane1;
  reg [9:0] counter_source;
  integer position;

  always @(*) begin
    counter_lane0 = 10'd0;
    counter_lane1 = 10'd0;
    counter_source = 10'd0;
    for (position = 0; position < 64; position = position + 1) begin
      counter_lane0 = counter_lane0 | ({10{lane0_select[position]}} & counter_flat[10*position +: 10]);
      counter_lane1 = counter_lane1 | ({10{lane1_select[position]}} & counter_flat[10*position +: 10]);
      counter_source = counter_source | ({10{source_select[position]}} & counter_flat[10*position +: 10]);
    end
  end

  // Acknowledgments apply to the writes counted before this cycle, so the clamp and the
  // underflow never wait for write_pass.
  wire [10:0] difference0 = {1'b0, counter_lane0} - {2'b00, decrement0};
  wire [10:0] difference1 = {1'b0, counter_lane1} - {3'b000, lane1_count};
  wire [9:0]  after0 = difference0[10] ? 10'd0 : difference0[9:0];
  wire [9:0]  after1 = difference1[10] ? 10'd0 : difference1[9:0];

  // The same results plus one, for a write of that source passing S in this cycle. They are
  // formed beside the lane arithmetic, and a clamped lane leaves 0, so its value plus one is 1.
  wire [9:0]  difference0_plus = counter_lane0 + 10'd1 - {1'b0, decrement0};
  wire [9:0]  difference1_plus = counter_lane1 + 10'd1 - {2'b00, lane1_count};
  wire [9:0]  after0_plus = difference0[10] ? 10'd1 : difference0_plus;
  wire [9:0]  after1_plus = difference1[10] ? 10'd1 : difference1_plus;
  wire [9:0]  counter_source_plus = counter_source + 10'd1;

  // A write passing S only steers the shared lane results and the last select of each counter.
  wire       lane0_is_source = |(lane0_select & source_select);
  wire       lane1_is_source = |(lane1_select & source_select);
  wire [9:0] lane0_value = (write_pass & lane0_is_source) ? after0_plus : after0;
  wire [9:0] lane1_value = (write_pass & lane1_is_source) ? after1_plus : after1;

  genvar source;
  generate
    for (source = 0; source < 64; source = source + 1) begin : gen_source
      reg [9:0] counter;

      wire increment = write_pass & source_select[source];

      always @(posedge clk) begin
        if (core_reset) begin
          counter <= 10'd0;
        end else if (lane0_select[source]) begin
          counter <= lane0_value;
        end else if (lane1_select[source]) begin
          counter <= lane1_value;
        end else if (increment) begin
          counter <= counter_source_plus;
        end
      end

      assign counter_flat[10*source +: 10] = counter;
      assign nonzero[source] = counter != 10'd0;
    end
  endgenerate

  // Fence bits
  reg [63:0] fence_bit;

  // A fence sets its bit only if its source counter is still non-zero after this cycle's
  // acknowledgments.
  wire [9:0] source_after = lane0_is_source ? after0 : (lane1_is_source ? after1 : counter_source);
  wire       fence_set_enable = fence_execute & (source_after != 10'd0);

  always @(posedge clk) begin
    if (core_reset) begin
      fence_bit <= 64'd0;
    end else begin
      fence_bit <= (fence_bit & nonzero) | ({64{fence_set_enable}} & (64'd1 << s_source));
    end
  end

  assign fence_bit_d = fence_bit[d_source];
  assign fence_set = fence_set_enable;
  assign fence_bit_head = fence_bit[hold_head_source];
  assign counter_saturated_source = &counter_source;

  // Events
  reg ack_error_q;
  reg underflow_q;

  always @(posedge clk) begin
    if (core_reset) begin
      ack_error_q <= 1'b0;
      underflow_q <= 1'b0;
    end else begin
      ack_error_q <= (lane0_active & (lane0_status != 2'd0)) | (lane1_active & (lane1_status != 2'd0));
      underflow_q <= (apply0 & difference0[10]) | (apply1 & difference1[10]);
    end
  end

  assign event_ack_error = ack_error_q;
  assign event_underflow = underflow_q;

endmodule
