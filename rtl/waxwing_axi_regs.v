// AXI4-Lite register slave. The channel registers run on axi_clk and the register file on clk.
// Since axi_clk is clk divided by two with aligned edges, a held access is passed across as a
// request level that lasts one axi_clk cycle, and clk acts on the first of its two cycles only,
// so a write takes effect on exactly one clk edge. The answer is taken back at the next axi_clk
// edge, and an access that meets a core reset before its response is offered gets one SLVERR.
module waxwing_axi_regs #(
  parameter SCOREBOARD_ENTRIES = 24
) (
  input              axi_clk,
  input              axi_reset,
  input              clk,
  input              core_reset,

  input  [11:0]      s_axi_awaddr,
  input              s_axi_awvalid,
  output             s_axi_awready,
  input  [31:0]      s_axi_wdata,
  input  [3:0]       s_axi_wstrb,
  input              s_axi_wvalid,
  output             s_axi_wready,
  output [1:0]       s_axi_bresp,
  output             s_axi_bvalid,
  input              s_axi_bready,
  input  [11:0]      s_axi_araddr,
  input              s_axi_arvalid,
  output             s_axi_arready,
  output [31:0]      s_axi_rdata,
  output [1:0]       s_axi_rresp,
  output             s_axi_rvalid,
  input              s_axi_rready,

  input              event_reserved_opcode,
  input              event_ack_error,
  input              event_underflow,
  input              event_cross_source_forward,

  output             commit_valid,
  output [3:0]       commit_index,
  output [43:0]      commit_value,
  output [43:0]      commit_mask,
  output [1:0]       commit_class,
  output             commit_enable,

  input  [16*44-1:0] window_value,
  input  [16*44-1:0] window_mask,
  input  [31:0]      window_class,
  input  [15:0]      window_enable
);

  localparam [11:0] ADDRESS_ID = 12'h000;
  localparam [11:0] ADDRESS_STATUS = 12'h004;
  localparam [11:0] ADDRESS_CROSS_SOURCE_FORWARDS = 12'h008;
  localparam [11:0] ADDRESS_PARAMETERS = 12'h00C;
  localparam [11:0] ADDRESS_SHADOW_VALUE_LO = 12'h040;
  localparam [11:0] ADDRESS_SHADOW_VALUE_HI = 12'h044;
  localparam [11:0] ADDRESS_SHADOW_MASK_LO = 12'h048;
  localparam [11:0] ADDRESS_SHADOW_MASK_HI = 12'h04C;
  localparam [11:0] ADDRESS_SHADOW_CONTROL = 12'h050;
  localparam [11:0] ADDRESS_COMMIT = 12'h054;

  localparam [31:0] ID_VALUE = 32'h5758_4F45;
  localparam [7:0]  WINDOW_COUNT = 8'd16;
  localparam [7:0]  SLOTS_BY_8 = 8'd16;
  localparam [7:0]  ENTRY_COUNT = SCOREBOARD_ENTRIES;

  // axi_clk side

  reg        aw_held;
  reg [11:0] aw_address;
  reg        w_held;
  reg [31:0] w_data;
  reg [3:0]  w_strobe;
  reg        write_request;
  reg        write_error;
  reg        b_valid;
  reg        b_error;

  reg        ar_held;
  reg [11:0] ar_address;
  reg [15:0] ar_window;
  reg        read_request;
  reg        r_valid;
  reg        r_error;
  reg [31:0] r_data;

  wire [31:0] read_data_core;

  // Core reset as seen on axi_clk
  // The readies are gated by this copy and not by core_reset itself, because core_reset can change at a
  // clk edge between two axi_clk edges and would leave about 80 ps to the ports. The copy lags by at most
  // one axi_clk cycle. A core reset lasts at least four clk cycles, so it is still asserted at the next
  // axi_clk edge, and an access accepted in the lag cycle is answered with SLVERR there.
  reg core_reset_axi;

  always @(posedge axi_clk) begin
    core_reset_axi <= core_reset;
  end

  // Port readies and valids, one gate after their flops
  assign s_axi_awready = ~(aw_held | axi_reset | core_reset_axi);
  assign s_axi_wready = ~(w_held | axi_reset | core_reset_axi);
  assign s_axi_arready = ~(ar_held | axi_reset | core_reset_axi);
  assign s_axi_bvalid = b_valid & ~axi_reset;
  assign s_axi_rvalid = r_valid & ~axi_reset;
  assign s_axi_bresp = {b_error, 1'b0};
  assign s_axi_rresp = {r_error, 1'b0};
  assign s_axi_rdata = r_data;

  wire aw_accept = s_axi_awvalid & s_axi_awready;
  wire w_accept = s_axi_wvalid & s_axi_wready;
  wire ar_accept = s_axi_arvalid & s_axi_arready;
  wire write_pending = aw_held & w_held & ~write_request & ~b_valid;
  wire read_pending = ar_held & ~read_request & ~r_valid;

  // The window number is held one-hot, so the read multiplexer needs no wide decode on clk.
  wire [15:0] window_decode = 16'd1 << s_axi_araddr[7:4];

  // Held address and data
  always @(posedge axi_clk) begin
    if (aw_accept) begin
      aw_address <= s_axi_awaddr;
    end
    if (w_accept) begin
      w_data <= s_axi_wdata;
      w_strobe <= s_axi_wstrb;
    end
    if (ar_accept) begin
      ar_address <= s_axi_araddr;
      ar_window <= window_decode;
    end
  end

  // Write channel
  // A core reset that meets a half-held write marks it, so it is answered with SLVERR and
  // never applied when its other half arrives after the reset.
  always @(posedge axi_clk) begin
    if (axi_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_request <= 1'b0;
      write_error <= 1'b0;
      b_valid <= 1'b0;
      b_error <= 1'b0;
    end else begin
      if (aw_accept) begin
        aw_held <= 1'b1;
      end
      if (w_accept) begin
        w_held <= 1'b1;
      end

      if (write_request) begin
        write_request <= 1'b0;
        b_valid <= 1'b1;
        b_error <= core_reset;
      end else if (write_pending) begin
        if (core_reset | write_error) begin
          b_valid <= 1'b1;
          b_error <= 1'b1;
        end else begin
          write_request <= 1'b1;
        end
      end

      if (core_reset & (aw_held | w_held) & ~b_valid) begin
        write_error <= 1'b1;
      end

      if (b_valid & s_axi_bready) begin
        b_valid <= 1'b0;
        aw_held <= 1'b0;
        w_held <= 1'b0;
        write_error <= 1'b0;
      end
    end
  end

  // Read channel
  always @(posedge axi_clk) begin
    if (axi_reset) begin
      ar_held <= 1'b0;
      read_request <= 1'b0;
      r_valid <= 1'b0;
      r_error <= 1'b0;
      r_data <= 32'd0;
    end else begin
      if (ar_accept) begin
        ar_held <= 1'b1;
      end

      if (read_request) begin
        read_request <= 1'b0;
        r_valid <= 1'b1;
        r_error <= core_reset;
        r_data <= core_reset ? 32'd0 : read_data_core;
      end else if (read_pending) begin
        if (core_reset) begin
          r_valid <= 1'b1;
          r_error <= 1'b1;
          r_data <= 32'd0;
        end else begin
          read_request <= 1'b1;
        end
      end

      if (r_valid & s_axi_rready) begin
        r_valid <= 1'b0;
        ar_held <= 1'b0;
      end
    end
  end

  // clk side

  // Request edges to one-cycle strobes
  // Each request level spans two clk cycles, and the strobe marks only the first of them.
  reg write_request_seen;
  reg read_request_seen;

  always @(posedge clk) begin
    if (core_reset) begin
      write_request_seen <= 1'b0;
      read_request_seen <= 1'b0;
    end else begin
      write_request_seen <= write_request;
      read_request_seen <= read_request;
    end
  end

  wire write_strobe = write_request & ~write_request_seen;
  wire read_strobe = read_request & ~read_request_seen;

  // Write decode
  wire [31:0] byte_mask = {{8{w_strobe[3]}}, {8{w_strobe[2]}}, {8{w_strobe[1]}}, {8{w_strobe[0]}}};

  // Kept net for the B1 metal change, behind its own hierarchy boundary so that every consumer
  // stays on it through synthesis
  (* keep *) wire status_write_strobe;
  wire status_write_decision = write_strobe & (aw_address == ADDRESS_STATUS) & w_strobe[0];

  waxwing_keep_net u_keep_status_write_strobe (
    .in(status_write_decision),
    .out(status_write_strobe)
  );

  wire counter_clear = write_strobe & (aw_address == ADDRESS_CROSS_SOURCE_FORWARDS);
  wire shadow_value_lo_write = write_strobe & (aw_address == ADDRESS_SHADOW_VALUE_LO);
  wire shadow_value_hi_write = write_strobe & (aw_address == ADDRESS_SHADOW_VALUE_HI);
  wire shadow_mask_lo_write = write_strobe & (aw_address == ADDRESS_SHADOW_MASK_LO);
  wire shadow_mask_hi_write = write_strobe & (aw_address == ADDRESS_SHADOW_MASK_HI);
  wire shadow_control_write = write_strobe & (aw_address == ADDRESS_SHADOW_CONTROL);
  wire commit_write = write_strobe & (aw_address == ADDRESS_COMMIT) & w_strobe[0];

  // STATUS, an event wins over a clear in the same cycle
  reg [2:0] status;
  wire [2:0] status_event = {event_underflow, event_ack_error, event_reserved_opcode};
  wire [2:0] status_clear = {3{status_write_strobe}} & w_data[2:0];

  always @(posedge clk) begin
    if (core_reset) begin
      status <= 3'd0;
    end else begin
      status <= (status & ~status_clear) | status_event;
    end
  end

  // CROSS_SOURCE_FORWARDS
  // A forward in the cycle of a clear is counted after the clear.
  reg [15:0] cross_source_forwards;

  always @(posedge clk) begin
    if (core_reset) begin
      cross_source_forwards <= 16'd0;
    end else if (counter_clear) begin
      cross_source_forwards <= {15'd0, event_cross_source_forward};
    end else if (event_cross_source_forward & ~&cross_source_forwards) begin
      cross_source_forwards <= cross_source_forwards + 16'd1;
    end
  end

  // Window shadow
  reg [31:0] shadow_value_lo;
  reg [11:0] shadow_value_hi;
  reg [31:0] shadow_mask_lo;
  reg [11:0] shadow_mask_hi;
  reg [1:0]  shadow_class;
  reg        shadow_enable;

  always @(posedge clk) begin
    if (core_reset) begin
      shadow_value_lo <= 32'd0;
      shadow_value_hi <= 12'd0;
      shadow_mask_lo <= 32'd0;
      shadow_mask_hi <= 12'd0;
      shadow_class <= 2'd0;
      shadow_enable <= 1'b0;
    end else begin
      if (shadow_value_lo_write) begin
        shadow_value_lo <= (shadow_value_lo & ~byte_mask) | (w_data & byte_mask);
      end
      if (shadow_value_hi_write) begin
        shadow_value_hi <= (shadow_value_hi & ~byte_mask[11:0]) | (w_data[11:0] & byte_mask[11:0]);
      end
      if (shadow_mask_lo_write) begin
        shadow_mask_lo <= (shadow_mask_lo & ~byte_mask) | (w_data & byte_mask);
      end
      if (shadow_mask_hi_write) begin
        shadow_mask_hi <= (shadow_mask_hi & ~byte_mask[11:0]) | (w_data[11:0] & byte_mask[11:0]);
      end
      if (shadow_control_write & w_strobe[0]) begin
        shadow_class <= w_data[1:0];
        shadow_enable <= w_data[4];
      end
    end
  end

  // Commit, registered so the window gates see a flop output
  reg       commit_pending;
  reg [3:0] commit_target;

  always @(posedge clk) begin
    if (core_reset) begin
      commit_pending <= 1'b0;
      commit_target <= 4'd0;
    end else begin
      commit_pending <= commit_write;
      if (commit_write) begin
        commit_target <= w_data[3:0];
      end
    end
  end

  assign commit_valid = commit_pending;
  assign commit_index = commit_target;
  assign commit_value = {shadow_value_hi, shadow_value_lo};
  assign commit_mask = {shadow_mask_hi, shadow_mask_lo};
  assign commit_class = shadow_class;
  assign commit_enable = shadow_enable;

  // Read select of STATUS
  // Bit 7 is reserved for a later revision and reads 0 here.
  (* keep *) wire status_bit7_read_select;
  wire status_read_decision = (ar_address == ADDRESS_STATUS);

  waxwing_keep_net u_keep_status_bit7_read_select (
    .in(status_read_decision),
    .out(status_bit7_read_select)
  );

  wire [31:0] status_word = {24'd0, 1'b0, 4'd0, status} & {32{status_bit7_read_select}};

  // Window registers
  reg [43:0] selected_value;
  reg [43:0] selected_mask;
  reg [1:0]  selected_class;
  reg        selected_enable;
  integer n;

  always @* begin
    selected_value = 44'd0;
    selected_mask = 44'd0;
    selected_class = 2'd0;
    selected_enable = 1'b0;
    for (n = 0; n < 16; n = n + 1) begin
      if (ar_window[n]) begin
        selected_value = selected_value | window_value[44*n +: 44];
        selected_mask = selected_mask | window_mask[44*n +: 44];
        selected_class = selected_class | window_class[2*n +: 2];
        selected_enable = selected_enable | window_enable[n];
      end
    end
  end

  reg [31:0] window_word;

  always @* begin
    case (ar_address[3:0])
      4'h0: window_word = selected_value[31:0];
      4'h4: window_word = {20'd0, selected_value[43:32]};
      4'h8: window_word = selected_mask[31:0];
      4'hC: window_word = {11'd0, selected_enable, 2'd0, selected_class, 4'd0, selected_mask[43:32]};
      default: window_word = 32'd0;
    endcase
  end

  // Read multiplexer
  reg [31:0] register_word;

  always @* begin
    case (ar_address)
      ADDRESS_ID: register_word = ID_VALUE;
      ADDRESS_CROSS_SOURCE_FORWARDS: register_word = {16'd0, cross_source_forwards};
      ADDRESS_PARAMETERS: register_word = {8'd0, SLOTS_BY_8, WINDOW_COUNT, ENTRY_COUNT};
      ADDRESS_SHADOW_VALUE_LO: register_word = shadow_value_lo;
      ADDRESS_SHADOW_VALUE_HI: register_word = {20'd0, shadow_value_hi};
      ADDRESS_SHADOW_MASK_LO: register_word = shadow_mask_lo;
      ADDRESS_SHADOW_MASK_HI: register_word = {20'd0, shadow_mask_hi};
      ADDRESS_SHADOW_CONTROL: register_word = {27'd0, shadow_enable, 2'd0, shadow_class};
      default: register_word = (ar_address[11:8] == 4'h1) ? window_word : 32'd0;
    endcase
  end

  // Read data, taken back on axi_clk one cycle after the request
  reg [31:0] read_data;

  always @(posedge clk) begin
    if (read_strobe) begin
      read_data <= register_word | status_word;
    end
  end

  assign read_data_core = read_data;

endmodule
