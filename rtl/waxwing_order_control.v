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
  input  [5:0] hold_head_source,

  output       fence_bit_source,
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

  // Decoded lanes, one cycle behind the pins. Both lanes on one source are applied together
  // through lane 0.
  reg       apply0;
  reg       apply1;
  reg [5:0] lane0_source;
  reg [5:0] lane1_source;
  reg [8:0] decrement0;
  reg [7:0] lane1_count;

  always @(posedge clk) begin
    if (core_reset) begin
      apply0 <= 1'b0;
      apply1 <= 1'b0;
    end else begin
      apply0 <= lane0_active;
      apply1 <= lane1_active & ~lanes_merged;
    end
    lane0_source <= lane0_source_in;
    lane1_source <= lane1_source_in;
    decrement0 <= lanes_merged ? ({1'b0, lane0_count_in} + {1'b0, lane1_count_in}) : {1'b0, lane0_count_in};
    lane1_count <= lane1_count_in;
  end

  // Counters
  wire [64*10-1:0] counter_flat;
  wire [63:0]      nonzero;

  reg [9:0] counter_lane0;
  reg [9:0] counter_lane1;
  reg [9:0] counter_source;
  integer position;

  always @(*) begin
    counter_lane0 = 10'd0;
    counter_lane1 = 10'd0;
    counter_source = 10'd0;
    for (position = 0; position < 64; position = position + 1) begin
      counter_lane0 = counter_lane0 | ({10{lane0_source == position[5:0]}} & counter_flat[10*position +: 10]);
      counter_lane1 = counter_lane1 | ({10{lane1_source == position[5:0]}} & counter_flat[10*position +: 10]);
      counter_source = counter_source | ({10{s_source == position[5:0]}} & counter_flat[10*position +: 10]);
    end
  end

  // Acknowledgments apply to the writes counted before this cycle, so the clamp and the
  // underflow never wait for write_pass.
  wire [10:0] difference0 = {1'b0, counter_lane0} - {2'b00, decrement0};
  wire [10:0] difference1 = {1'b0, counter_lane1} - {3'b000, lane1_count};
  wire [9:0]  after0 = difference0[10] ? 10'd0 : difference0[9:0];
  wire [9:0]  after1 = difference1[10] ? 10'd0 : difference1[9:0];

  // The source in S plus one, formed beside the lane arithmetic rather than after it. A clamped
  // lane leaves 0, so its value plus one is 1.
  wire [9:0]  difference0_plus = counter_lane0 + 10'd1 - {1'b0, decrement0};
  wire [9:0]  difference1_plus = counter_lane1 + 10'd1 - {2'b00, lane1_count};
  wire [9:0]  after0_plus = difference0[10] ? 10'd1 : difference0_plus[9:0];
  wire [9:0]  after1_plus = difference1[10] ? 10'd1 : difference1_plus[9:0];
  wire [9:0]  counter_source_plus = counter_source + 10'd1;

  wire [9:0] source_plus = (apply0 & (s_source == lane0_source)) ? after0_plus : ((apply1 & (s_source == lane1_source)) ? after1_plus : counter_source_plus);

  genvar source;
  generate
    for (source = 0; source < 64; source = source + 1) begin : gen_source
      localparam [5:0] NUMBER = source;

      reg [9:0] counter;

      wire lane0_hit = apply0 & (lane0_source == NUMBER);
      wire lane1_hit = apply1 & (lane1_source == NUMBER);
      wire increment = write_pass & (s_source == NUMBER);

      // write_pass only steers the last select.
      always @(posedge clk) begin
        if (core_reset) begin
          counter <= 10'd0;
        end else if (increment) begin
          counter <= source_plus;
        end else if (lane0_hit) begin
          counter <= after0;
        end else if (lane1_hit) begin
          counter <= after1;
        end
      end

      assign counter_flat[10*source +: 10] = counter;
      assign nonzero[source] = counter != 10'd0;
    end
  endgenerate

  // Fence bits
  reg [63:0] fence_bit;

  wire fence_set_enable = fence_execute & (counter_source != 10'd0);

  always @(posedge clk) begin
    if (core_reset) begin
      fence_bit <= 64'd0;
    end else begin
      fence_bit <= (fence_bit & nonzero) | ({64{fence_set_enable}} & (64'd1 << s_source));
    end
  end

  assign fence_bit_source = fence_bit[s_source];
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
