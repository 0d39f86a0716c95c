// Lowest-index request wins, through a log-depth prefix OR
module waxwing_priority #(
  parameter WIDTH = 32
) (
  input  [WIDTH-1:0] request,
  output [WIDTH-1:0] grant,
  output [WIDTH-1:0] lower,
  output             any
);

  localparam LEVELS = $clog2(WIDTH);

  // Level k holds each request bit ORed with the 2**k - 1 bits below it
  wire [(LEVELS+1)*WIDTH-1:0] prefix;

  assign prefix[WIDTH-1:0] = request;

  genvar level;
  genvar position;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : gen_level
      for (position = 0; position < WIDTH; position = position + 1) begin : gen_position
        if (position >= (1 << level)) begin : gen_merge
          assign prefix[(level+1)*WIDTH+position] = prefix[level*WIDTH+position] | prefix[level*WIDTH+position-(1<<level)];
        end else begin : gen_copy
          assign prefix[(level+1)*WIDTH+position] = prefix[level*WIDTH+position];
        end
      end
    end
  endgenerate

  assign lower = {prefix[(LEVELS+1)*WIDTH-2 -: WIDTH-1], 1'b0};
  assign grant = request & ~lower;
  assign any = prefix[(LEVELS+1)*WIDTH-1];

endmodule
