`timescale 1ns/1ps

// Transaction-level reference model of the Waxwing-OE ports and registers
package waxwing_reference_pkg;

  localparam int MAX_REQUESTS  = 65536;
  localparam int MAX_SNAPSHOTS = 512;
  localparam int SOURCES       = 64;

  localparam int OP_LOAD     = 0;
  localparam int OP_WRITE    = 1;
  localparam int OP_FENCE    = 2;
  localparam int OP_RESERVED = 3;

  localparam int ST_FREE      = 0;
  localparam int ST_PENDING   = 1;
  localparam int ST_EGRESSED  = 2;
  localparam int ST_FORWARDED = 3;
  localparam int ST_RETIRED   = 4;
  localparam int ST_DROPPED   = 5;

  localparam int EXPECT_ANY     = 0;
  localparam int EXPECT_FORWARD = 1;
  localparam int EXPECT_EGRESS  = 2;

  // A parked request re-enters the scoreboard stage a few cycles after its
  // source clears, behind at most eight parked requests and the pipeline.
  // Requests of a source whose fence was active this recently may still be
  // parked, so their order against other sources is left open.
  localparam longint PARK_MARGIN = 48;

  // Cycles from a port event to its sticky status bit, and from a forward's
  // decision to its response, allowed for when the register values are judged.
  localparam longint EVENT_LATENCY = 16;

  localparam bit [31:0] ID_VALUE = 32'h5758_4F45;

  // REVISION_B1 selects stepping B1: same-source forwards and FENCE_WHILE_FULL
  class waxwing_reference #(bit REVISION_B1 = 0);

    int     errors;
    int     reported;
    longint now;

    // requests, indexed by transaction id
    bit [95:0]  header        [MAX_REQUESTS];
    bit [511:0] payload       [MAX_REQUESTS];
    int         state         [MAX_REQUESTS];
    int         order         [MAX_REQUESTS];
    longint     accept_cycle  [MAX_REQUESTS];
    longint     out_cycle     [MAX_REQUESTS];
    bit         maybe_parked  [MAX_REQUESTS];
    int         required_acks [MAX_REQUESTS];
    int         expectation   [MAX_REQUESTS];
    int         forward_from  [MAX_REQUESTS];
    longint     drop_cycle    [MAX_REQUESTS];
    int         accepted_count;

    int block_requests [bit [47:0]][$];
    int block_ids [$];
    int destination_writes [1024][$];
    int pending_ids [$];
    int responded_loads [$];

    // fence and acknowledgment state per source
    int     writes_accepted [SOURCES];
    int     acks_level      [SOURCES];
    int     fence_target    [SOURCES];
    longint fence_activity  [SOURCES];
    int     level_value     [SOURCES][$];
    longint level_cycle     [SOURCES][$];

    // committed windows, one snapshot per commit
    bit [43:0] snap_value  [MAX_SNAPSHOTS][16];
    bit [43:0] snap_mask   [MAX_SNAPSHOTS][16];
    bit [1:0]  snap_class  [MAX_SNAPSHOTS][16];
    bit        snap_enable [MAX_SNAPSHOTS][16];
    longint    snap_start  [MAX_SNAPSHOTS];
    longint    snap_end    [MAX_SNAPSHOTS];
    int        snapshots;

    // register file
    bit [31:0] shadow_value_lo;
    bit [31:0] shadow_value_hi;
    bit [31:0] shadow_mask_lo;
    bit [31:0] shadow_mask_hi;
    bit [31:0] shadow_control;
    bit [7:0]  status_must;
    bit [7:0]  status_may;
    longint    status_event_cycle [8];
    int        cross_forwards;
    bit        cross_uncertain;
    longint    last_cross_forward;
    longint    last_forward;

    // Scoreboard occupancy, counted from acceptance to egress, is never below
    // the real one. A fence is open from its acceptance until a later request
    // has left and it can no longer be parked, and while one is open with the
    // count at the entry number, FENCE_WHILE_FULL may be set.
    int scoreboard_entries;
    int block_writes [bit [47:0]];
    int blocks_in_use;
    int open_fences [$];
    int last_departure;
    bit full_fence [MAX_REQUESTS];

    // reset state
    bit     in_reset;
    longint reset_fall;

    // statistics
    int egress_writes;
    int egress_loads;
    int forwards;
    int fences;
    int reserved_requests;

    function new();
      errors = 0;
      reported = 0;
      now = 0;
      accepted_count = 0;
      egress_writes = 0;
      egress_loads = 0;
      forwards = 0;
      fences = 0;
      reserved_requests = 0;
      for (int i = 0; i < MAX_REQUESTS; i++) begin
        state[i] = ST_FREE;
        expectation[i] = EXPECT_ANY;
      end
      in_reset = 0;
      reset_fall = 0;
      scoreboard_entries = 24;
      last_departure = -1;
      clear_core_state();
    endfunction

    function void fail(string message);
      errors++;
      if (reported < 40) begin
        $display("ERROR cycle %0d: %s", now, message);
        reported++;
      end
    endfunction

    // everything a core reset clears
    function void clear_core_state();
      for (int s = 0; s < SOURCES; s++) begin
        writes_accepted[s] = 0;
        acks_level[s] = 0;
        fence_target[s] = 0;
        fence_activity[s] = -1000;
        level_value[s].delete();
        level_cycle[s].delete();
      end
      for (int d = 0; d < 1024; d++) begin
        destination_writes[d].delete();
      end
      block_requests.delete();
      pending_ids.delete();
      responded_loads.delete();
      snapshots = 1;
      for (int n = 0; n < 16; n++) begin
        snap_value[0][n] = 0;
        snap_mask[0][n] = 0;
        snap_class[0][n] = 0;
        snap_enable[0][n] = 0;
      end
      snap_start[0] = now;
      snap_end[0] = 64'h7FFF_FFFF_FFFF_FFFF;
      shadow_value_lo = 0;
      shadow_value_hi = 0;
      shadow_mask_lo = 0;
      shadow_mask_hi = 0;
      shadow_control = 0;
      status_must = 0;
      status_may = 0;
      for (int b = 0; b < 8; b++) begin
        status_event_cycle[b] = -1000;
      end
      block_writes.delete();
      blocks_in_use = 0;
      open_fences.delete();
      cross_forwards = 0;
      cross_uncertain = 0;
      last_cross_forward = -1000;
      last_forward = -1000;
    endfunction

    // header fields
    function int opcode_of(bit [95:0] h);
      return int'(h[1:0]);
    endfunction

    function bit [43:0] address_of(bit [95:0] h);
      return h[45:2];
    endfunction

    function int destination_of(bit [95:0] h);
      return int'(h[55:46]);
    endfunction

    function int source_of(bit [95:0] h);
      return int'(h[61:56]);
    endfunction

    function bit [15:0] mask_of(bit [95:0] h);
      return h[77:62];
    endfunction

    function bit [47:0] block_of(bit [95:0] h);
      return {h[55:46], h[45:8]};
    endfunction

    function int id_of(bit [95:0] h);
      return int'(h[95:80]);
    endfunction

    // order between two accepted requests
    function bit definitely_before(int first, int second);
      if (order[first] >= order[second]) return 0;
      if (source_of(header[first]) == source_of(header[second])) return 1;
      return !maybe_parked[first];
    endfunction

    function bit possibly_before(int first, int second);
      return !definitely_before(second, first);
    endfunction

    function bit covers(int write_id, int load_id);
      return (mask_of(header[load_id]) & ~mask_of(header[write_id])) == 16'h0;
    endfunction

    // windows
    function bit [1:0] window_class(int snap, bit [43:0] address);
      for (int n = 0; n < 16; n++) begin
        if (snap_enable[snap][n] && (((address ^ snap_value[snap][n]) & snap_mask[snap][n]) == 44'h0)) begin
          return (snap_class[snap][n] == 2'd0) ? 2'd3 : snap_class[snap][n];
        end
      end
      return 2'd3;
    endfunction

    function bit class_allowed(int id, bit [1:0] applied);
      bit [1:0] own;
      own = header[id][79:78];
      if (own != 2'd0) return applied == own;
      for (int k = 0; k < snapshots; k++) begin
        if (snap_start[k] <= now && snap_end[k] >= accept_cycle[id]) begin
          if (window_class(k, address_of(header[id])) == applied) return 1;
        end
      end
      return 0;
    endfunction

    // time steps and fence activity
    function void tick(longint edge_number);
      bit any_active;
      now = edge_number;
      any_active = 0;
      for (int s = 0; s < SOURCES; s++) begin
        if (acks_level[s] < fence_target[s]) begin
          fence_activity[s] = now;
          any_active = 1;
        end
      end
      // A parked request can wait behind another source's parked head.
      if (any_active) begin
        for (int s = 0; s < SOURCES; s++) begin
          if (now - fence_activity[s] <= PARK_MARGIN) fence_activity[s] = now;
        end
      end
      if (REVISION_B1) watch_fences();
    endfunction

    // fences that may still meet a full scoreboard in S
    function void watch_fences();
      for (int i = open_fences.size() - 1; i >= 0; i--) begin
        int fence;
        fence = open_fences[i];
        if (last_departure > order[fence]
            && (!maybe_parked[fence] || now - fence_activity[source_of(header[fence])] > PARK_MARGIN)) begin
          open_fences.delete(i);
        end
      end
      if (open_fences.size() > 0 && blocks_in_use >= scoreboard_entries) begin
        status_may[7] = 1;
        status_event_cycle[7] = now;
      end
    endfunction

    function void expect_full_scoreboard(int id);
      full_fence[id] = 1;
    endfunction

    function void expect_outcome(int id, int outcome);
      expectation[id] = outcome;
    endfunction

    // request port
    function void accept(bit [95:0] h, bit [511:0] d);
      int id;
      int source;
      int opcode;
      id = id_of(h);
      source = source_of(h);
      opcode = opcode_of(h);
      if (state[id] == ST_PENDING) begin
        fail($sformatf("transaction id %0d reused while pending", id));
      end
      header[id] = h;
      payload[id] = d;
      order[id] = accepted_count;
      accepted_count++;
      accept_cycle[id] = now;
      out_cycle[id] = -1;
      forward_from[id] = -1;
      maybe_parked[id] = (now - fence_activity[source] <= PARK_MARGIN);
      required_acks[id] = fence_target[source];
      if (in_reset) begin
        state[id] = ST_DROPPED;
        drop_cycle[id] = reset_fall + 3;
        return;
      end
      case (opcode)
        OP_WRITE: begin
          state[id] = ST_PENDING;
          writes_accepted[source]++;
          if (!block_writes.exists(block_of(h))) begin
            block_writes[block_of(h)] = 0;
            blocks_in_use++;
          end
          block_writes[block_of(h)]++;
          destination_writes[destination_of(h)].push_back(id);
          block_requests[block_of(h)].push_back(id);
          pending_ids.push_back(id);
        end
        OP_LOAD: begin
          state[id] = ST_PENDING;
          if (REVISION_B1 && expectation[id] == EXPECT_FORWARD) resolve_expectation(id);
          block_requests[block_of(h)].push_back(id);
          pending_ids.push_back(id);
        end
        OP_FENCE: begin
          state[id] = ST_RETIRED;
          fences++;
          if (REVISION_B1) begin
            open_fences.push_back(id);
            if (full_fence[id]) status_event(7);
            full_fence[id] = 0;
          end
          if (acks_level[source] < writes_accepted[source]) begin
            fence_target[source] = writes_accepted[source];
            fence_activity[source] = now;
          end
        end
        default: begin
          state[id] = ST_RETIRED;
          reserved_requests++;
          status_event(0);
        end
      endcase
      prune_block(block_of(h));
    endfunction

    // In B1 a load expected to forward from a write of another source waits
    // for that write's grant and leaves on egress instead.
    function void resolve_expectation(int id);
      int youngest;
      youngest = -1;
      block_ids = block_requests[block_of(header[id])];
      foreach (block_ids[i]) begin
        int other;
        other = block_ids[i];
        if (opcode_of(header[other]) != OP_WRITE || state[other] != ST_PENDING) continue;
        if (youngest < 0 || order[other] > order[youngest]) youngest = other;
      end
      if (youngest >= 0 && source_of(header[youngest]) != source_of(header[id])) expectation[id] = EXPECT_EGRESS;
    endfunction

    function void note_departure(int id);
      if (order[id] > last_departure) last_departure = order[id];
    endfunction

    // Completed requests far in the past cannot take part in any later check.
    function void prune_block(bit [47:0] key);
      while (block_requests[key].size() > 0) begin
        int first;
        first = block_requests[key][0];
        if ((state[first] == ST_EGRESSED || state[first] == ST_FORWARDED) && now - out_cycle[first] > 4096) begin
          void'(block_requests[key].pop_front());
        end else begin
          break;
        end
      end
    endfunction

    function void remove_pending(int id);
      for (int i = 0; i < pending_ids.size(); i++) begin
        if (pending_ids[i] == id) begin
          pending_ids.delete(i);
          return;
        end
      end
    endfunction

    // Shared checks for a transfer that names a request: known, pending,
    // header unchanged apart from the class, class from one window version,
    // and not before its source's fence cleared.
    function bit check_transfer(string port, bit [95:0] h, output int id);
      bit [95:0] expected;
      id = id_of(h);
      if (state[id] == ST_DROPPED) begin
        if (now > drop_cycle[id]) fail($sformatf("%s: id %0d was accepted before a core reset and still left after it", port, id));
        state[id] = ST_FREE;
        return 0;
      end
      if (state[id] != ST_PENDING) begin
        fail($sformatf("%s: id %0d is not pending (state %0d), header %h", port, id, state[id], h));
        return 0;
      end
      expected = header[id];
      expected[79:78] = h[79:78];
      if (h != expected) begin
        fail($sformatf("%s: id %0d header %h, expected %h apart from the class", port, id, h, header[id]));
      end
      if (h[79:78] == 2'd0) begin
        fail($sformatf("%s: id %0d applied class 0", port, id));
      end else if (!class_allowed(id, h[79:78])) begin
        fail($sformatf("%s: id %0d applied class %0d matches no window version in force between acceptance and departure (address %h, own class %0d)",
                       port, id, h[79:78], address_of(header[id]), header[id][79:78]));
      end
      if (required_acks[id] > 0) begin
        int source;
        bit cleared;
        source = source_of(header[id]);
        cleared = 0;
        for (int i = 0; i < level_value[source].size(); i++) begin
          if (level_value[source][i] >= required_acks[id] && level_cycle[source][i] < now) cleared = 1;
        end
        if (!cleared) begin
          fail($sformatf("%s: id %0d of fenced source %0d left before %0d writes of the source were acknowledged",
                         port, id, source, required_acks[id]));
        end
      end
      return 1;
    endfunction

    // egress port
    function void egress(bit [95:0] h, bit [511:0] d);
      int id;
      bit [47:0] key;
      if (!check_transfer("egress", h, id)) return;
      key = block_of(header[id]);
      case (opcode_of(header[id]))
        OP_WRITE: begin
          int destination;
          destination = destination_of(header[id]);
          if (d != payload[id]) fail($sformatf("egress: write %0d data differs from the accepted data", id));
          foreach (destination_writes[destination][i]) begin
            int other;
            other = destination_writes[destination][i];
            if (other != id && definitely_before(other, id)) begin
              fail($sformatf("egress: write %0d to destination %0d left before the earlier write %0d", id, destination, other));
            end
          end
          for (int i = 0; i < destination_writes[destination].size(); i++) begin
            if (destination_writes[destination][i] == id) begin
              destination_writes[destination].delete(i);
              break;
            end
          end
          if (block_writes.exists(key)) begin
            block_writes[key]--;
            if (block_writes[key] == 0) begin
              block_writes.delete(key);
              blocks_in_use--;
            end
          end
          egress_writes++;
        end
        OP_LOAD: begin
          if (d != 512'h0) fail($sformatf("egress: load %0d carries non-zero data", id));
          if (expectation[id] == EXPECT_FORWARD) fail($sformatf("egress: load %0d must be forwarded", id));
          block_ids = block_requests[key];
          foreach (block_ids[i]) begin
            int other;
            other = block_ids[i];
            if (opcode_of(header[other]) != OP_WRITE) continue;
            if (definitely_before(other, id) && state[other] != ST_EGRESSED) begin
              fail($sformatf("egress: load %0d left before the earlier write %0d to its block", id, other));
            end
            if (definitely_before(id, other) && state[other] == ST_EGRESSED) begin
              fail($sformatf("egress: load %0d left after the later write %0d to its block", id, other));
            end
          end
          egress_loads++;
        end
        default: begin
          fail($sformatf("egress: id %0d is a fence or reserved request", id));
        end
      endcase
      state[id] = ST_EGRESSED;
      out_cycle[id] = now;
      note_departure(id);
      remove_pending(id);
    endfunction

    // forward response port
    function void response(bit [95:0] h, bit [511:0] d);
      int id;
      int source_write;
      int other_source_write;
      bit [47:0] key;
      string candidates;
      if (!check_transfer("response", h, id)) return;
      note_departure(id);
      if (opcode_of(header[id]) != OP_LOAD) begin
        fail($sformatf("response: id %0d is not a load", id));
        state[id] = ST_FORWARDED;
        remove_pending(id);
        return;
      end
      if (expectation[id] == EXPECT_EGRESS) fail($sformatf("response: load %0d must not be forwarded", id));
      key = block_of(header[id]);
      source_write = -1;
      other_source_write = -1;
      candidates = "";
      block_ids = block_requests[key];
      foreach (block_ids[i]) begin
        int write_id;
        bit youngest;
        write_id = block_ids[i];
        if (opcode_of(header[write_id]) != OP_WRITE) continue;
        if (state[write_id] == ST_DROPPED || state[write_id] == ST_FREE) continue;
        if (!possibly_before(write_id, id)) continue;
        if (state[write_id] == ST_EGRESSED && out_cycle[write_id] < accept_cycle[id]) continue;
        youngest = 1;
        foreach (block_ids[j]) begin
          int between;
          between = block_ids[j];
          if (opcode_of(header[between]) != OP_WRITE || between == write_id) continue;
          if (definitely_before(write_id, between) && definitely_before(between, id)) youngest = 0;
        end
        if (!youngest) continue;
        candidates = {candidates, $sformatf(" %0d", write_id)};
        if (covers(write_id, id) && payload[write_id] == d) begin
          if (REVISION_B1 && source_of(header[write_id]) != source_of(header[id])) other_source_write = write_id;
          else source_write = write_id;
        end
      end
      if (source_write < 0 && other_source_write >= 0) begin
        fail($sformatf("response: load %0d of source %0d forwarded from write %0d of source %0d, which B1 does not allow",
                       id, source_of(header[id]), other_source_write, source_of(header[other_source_write])));
      end else if (source_write < 0) begin
        fail($sformatf("response: load %0d (mask %h) forwarded data that is not that of a covering youngest earlier pending write (candidates:%s)",
                       id, mask_of(header[id]), candidates));
      end else begin
        forward_from[id] = source_write;
        if (source_of(header[source_write]) != source_of(header[id])) begin
          if (cross_forwards < 16'hFFFF) cross_forwards++;
          last_cross_forward = now;
        end
      end
      foreach (responded_loads[i]) begin
        if (definitely_before(id, responded_loads[i])) begin
          fail($sformatf("response: load %0d returned after the later load %0d", id, responded_loads[i]));
        end
      end
      responded_loads.push_back(id);
      if (responded_loads.size() > 64) void'(responded_loads.pop_front());
      forwards++;
      last_forward = now;
      state[id] = ST_FORWARDED;
      out_cycle[id] = now;
      remove_pending(id);
    endfunction

    // acknowledgment port
    function void ack(bit [31:0] word);
      if (in_reset) return;
      for (int lane = 0; lane < 2; lane++) begin
        bit [15:0] field;
        int source;
        int count;
        field = word[16*lane +: 16];
        source = int'(field[5:0]);
        count = int'(field[13:6]);
        if (count == 0) continue;
        if (field[15:14] != 2'd0) status_event(1);
        if (count > writes_accepted[source] - acks_level[source]) begin
          status_event(2);
          acks_level[source] = writes_accepted[source];
        end else begin
          acks_level[source] += count;
        end
        level_value[source].push_back(acks_level[source]);
        level_cycle[source].push_back(now);
      end
    endfunction

    function int unacknowledged(int source);
      return writes_accepted[source] - acks_level[source];
    endfunction

    // status bits
    function void status_event(int bit_index);
      status_must[bit_index] = 1;
      status_may[bit_index] = 1;
      status_event_cycle[bit_index] = now;
    endfunction

    // A write applied between the two edges start and finish. A write that
    // landed close to an event may or may not have cleared it.
    function void register_write(bit [11:0] address, bit [31:0] wdata, bit [3:0] strobe, longint start, longint finish);
      bit [31:0] mask;
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      case (address)
        12'h004: begin
          for (int b = 0; b < 8; b++) begin
            if (wdata[b] && mask[b]) begin
              status_must[b] = 0;
              if (status_event_cycle[b] < start - EVENT_LATENCY) status_may[b] = 0;
            end
          end
        end
        12'h008: begin
          cross_forwards = 0;
          cross_uncertain = (last_forward >= start - EVENT_LATENCY);
        end
        12'h040: shadow_value_lo = (shadow_value_lo & ~mask) | (wdata & mask);
        12'h044: shadow_value_hi = ((shadow_value_hi & ~mask) | (wdata & mask)) & 32'h0000_0FFF;
        12'h048: shadow_mask_lo = (shadow_mask_lo & ~mask) | (wdata & mask);
        12'h04C: shadow_mask_hi = ((shadow_mask_hi & ~mask) | (wdata & mask)) & 32'h0000_0FFF;
        12'h050: shadow_control = ((shadow_control & ~mask) | (wdata & mask)) & 32'h0000_0013;
        12'h054: begin
          if (strobe[0]) commit(int'(wdata[3:0]), start, finish);
        end
        default: ;
      endcase
    endfunction

    function void commit(int index, longint start, longint finish);
      int k;
      if (snapshots == MAX_SNAPSHOTS) begin
        fail("too many window commits for the model");
        return;
      end
      k = snapshots;
      for (int n = 0; n < 16; n++) begin
        snap_value[k][n] = snap_value[k-1][n];
        snap_mask[k][n] = snap_mask[k-1][n];
        snap_class[k][n] = snap_class[k-1][n];
        snap_enable[k][n] = snap_enable[k-1][n];
      end
      snap_value[k][index] = {shadow_value_hi[11:0], shadow_value_lo};
      snap_mask[k][index] = {shadow_mask_hi[11:0], shadow_mask_lo};
      snap_class[k][index] = shadow_control[1:0];
      snap_enable[k][index] = shadow_control[4];
      snap_start[k] = start;
      snap_end[k] = 64'h7FFF_FFFF_FFFF_FFFF;
      snap_end[k-1] = finish;
      snapshots++;
    endfunction

    function void commit_settled(longint finish);
      if (snapshots > 1) snap_end[snapshots - 2] = finish;
    endfunction

    // Expected read data. Bits that may or may not be set are returned in
    // loose, and the comparison ignores them.
    function bit [31:0] register_value(bit [11:0] address, output bit [31:0] loose, input bit quiet, input int entries);
      int last;
      int n;
      last = snapshots - 1;
      loose = 0;
      if (address >= 12'h100 && address < 12'h200) begin
        n = int'(address[7:4]);
        case (address[3:0])
          4'h0: return snap_value[last][n][31:0];
          4'h4: return {20'h0, snap_value[last][n][43:32]};
          4'h8: return snap_mask[last][n][31:0];
          4'hC: return {11'h0, snap_enable[last][n], 2'b00, snap_class[last][n], 4'h0, snap_mask[last][n][43:32]};
          default: return 0;
        endcase
      end
      case (address)
        12'h000: return ID_VALUE;
        12'h004: begin
          for (int b = 0; b < 8; b++) begin
            if (status_may[b] && !status_must[b]) loose[b] = 1;
            if (status_must[b] && (now - status_event_cycle[b] < EVENT_LATENCY)) loose[b] = 1;
          end
          return {24'h0, status_must};
        end
        12'h008: begin
          if (REVISION_B1) return 0;
          if (!quiet || cross_uncertain) loose = 32'h0000_FFFF;
          return cross_forwards;
        end
        12'h00C: return {8'h0, 8'd16, 8'd16, 8'(entries)};
        12'h040: return shadow_value_lo;
        12'h044: return shadow_value_hi;
        12'h048: return shadow_mask_lo;
        12'h04C: return shadow_mask_hi;
        12'h050: return shadow_control;
        default: return 0;
      endcase
    endfunction

    // core reset from the pin's fall; requests still inside are lost
    function void core_reset(longint fall);
      reset_fall = fall;
      in_reset = 1;
      foreach (pending_ids[i]) begin
        state[pending_ids[i]] = ST_DROPPED;
        drop_cycle[pending_ids[i]] = fall + 3;
      end
      clear_core_state();
    endfunction

    function void core_release();
      in_reset = 0;
    endfunction

    function int pending_count();
      return pending_ids.size();
    endfunction

    function longint oldest_pending_age(int opcode);
      longint age;
      age = 0;
      foreach (pending_ids[i]) begin
        int id;
        id = pending_ids[i];
        if (opcode_of(header[id]) == opcode && now - accept_cycle[id] > age) age = now - accept_cycle[id];
      end
      return age;
    endfunction

    function void check_drained(string when);
      if (pending_ids.size() != 0) begin
        fail($sformatf("%s: %0d requests never left, first id %0d (opcode %0d, accepted at %0d)",
                       when, pending_ids.size(), pending_ids[0], opcode_of(header[pending_ids[0]]), accept_cycle[pending_ids[0]]));
      end
    endfunction

  endclass

endpackage
