// Sixteen ternary address windows that give a request its class, matched in two stages as in
// "Reconfigurable TCAM for OpenFlow Packet Processing" (section III.B). In D we compare address
// bits [43:36] against every window and register a pre-hit vector, and in S the full compare
// runs only where the pre-hit is set, with the lowest matching window winning. A commit loads a
// whole window at one clk edge and forces that window's pre-hit bit to 1 at the same edge, so
// the request in S is matched again against the new version.
module waxwing_window_match (
  input              clk,
  input              core_reset,
  input              scan_enable,
  // Only bits [43:36] of the D address are compared before S.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [43:0]      address_d,
  /* verilator lint_on UNUSEDSIGNAL */
  input              load_from_d,
  input              load_from_hold,
  input  [43:0]      address_s,
  output [1:0]       window_class_s,
  input              commit_valid,
  input  [3:0]       commit_index,
  input  [43:0]      commit_value,
  input  [43:0]      commit_mask,
  input  [1:0]       commit_class,
  input              commit_enable,
  output [16*44-1:0] window_value,
  output [16*44-1:0] window_mask,
  output [31:0]      window_class,
  output [15:0]      window_enable
);

  localparam WINDOWS = 16;

  // Window entries
  genvar n;
  generate
    for (n = 0; n < WINDOWS; n = n + 1) begin : entry
      wire load;
      wire entry_clk;
      reg  [43:0] value;
      reg  [43:0] mask;
      reg  [1:0]  class_code;
      reg         enabled;

      // The gate also opens during reset, so the synchronous reset reaches the entry.
      assign load = (commit_valid & (commit_index == n)) | core_reset;

      waxwing_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_enable),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        if (core_reset) begin
          value <= 44'd0;
          mask <= 44'd0;
          class_code <= 2'd0;
          enabled <= 1'b0;
        end else begin
          value <= commit_value;
          mask <= commit_mask;
          class_code <= commit_class;
          enabled <= commit_enable;
        end
      end

      assign window_value[44*n +: 44] = value;
      assign window_mask[44*n +: 44] = mask;
      assign window_class[2*n +: 2] = class_code;
      assign window_enable[n] = enabled;
    end
  endgenerate

  // Pre-compare in D
  reg [15:0] prehit_d;
  integer d;

  always @* begin
    for (d = 0; d < WINDOWS; d = d + 1) begin
      prehit_d[d] = window_enable[d] & ~|((address_d[43:36] ^ window_value[44*d+36 +: 8]) & window_mask[44*d+36 +: 8]);
    end
  end

  // Pre-hit register beside the S stage
  reg [15:0] prehit_s;

  // A hold-queue request was never compared in D, so all its bits are set.
  always @(posedge clk) begin
    if (core_reset) begin
      prehit_s <= 16'd0;
    end else begin
      if (load_from_hold) begin
        prehit_s <= {WINDOWS{1'b1}};
      end else if (load_from_d) begin
        prehit_s <= prehit_d;
      end
      if (commit_valid) begin
        prehit_s[commit_index] <= 1'b1;
      end
    end
  end

  // Full compare in S
  reg [15:0] hit_s;
  integer s;

  always @* begin
    for (s = 0; s < WINDOWS; s = s + 1) begin
      hit_s[s] = prehit_s[s] & window_enable[s] & ~|((address_s ^ window_value[44*s +: 44]) & window_mask[44*s +: 44]);
    end
  end

  // First match and its class
  reg [15:0] lower_hit;
  reg [1:0]  matched_class;
  integer p;

  always @* begin
    lower_hit[0] = 1'b0;
    for (p = 1; p < WINDOWS; p = p + 1) begin
      lower_hit[p] = lower_hit[p-1] | hit_s[p-1];
    end
  end

  // A window class of 0 is applied as ordered.
  always @* begin
    matched_class = 2'd0;
    for (p = 0; p < WINDOWS; p = p + 1) begin
      if (hit_s[p] & ~lower_hit[p]) begin
        matched_class = matched_class | ((window_class[2*p +: 2] == 2'd0) ? 2'd3 : window_class[2*p +: 2]);
      end
    end
  end

  assign window_class_s = (|hit_s) ? matched_class : 2'd3;

endmodule
