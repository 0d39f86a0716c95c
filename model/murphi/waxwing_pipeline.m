-- Waxwing-OE pipeline model, one rule firing per clk cycle.
-- The ruleset picks this cycle's port inputs. The body decides every stage from
-- the state at the start of the cycle, then applies the updates as the flops would
-- at the edge. Fields named ghost_ belong to the checker only.

const
  -- data configuration, the fence configuration is set by run.sh
  SOURCES: 1;
  KEYS: 2;
  SLOTS: 2;
  ENTRIES: 1;
  LOAD_DEPTH: 1;
  HOLD_DEPTH: 2;
  EAST_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  COUNTER_MAX: 2;
  STARVE_LIMIT: 2;
  FENCES: false;
  FENCE_SOURCES: 1;
  TWO_DESTS: false;
  PARTIAL_MASKS: true;

  -- Rule variants. The first value in each comment is the rule as the plan first
  -- stated it, kept so that its counterexample can be run again.
  SLOT_RETURN: 2;              -- 0 at the read with a late entry release, 1 two cycles after the read, 2 after pending forward reads too
  S_UPDATE_WINS: true;         -- false: a grant release clears an entry that S updates
  APPEND_KEEPS_QUEUE: true;    -- false: a grant that empties a queue drops a same-cycle append
  FENCE_RETIRES: true;         -- false: a fence waits in S until its source is clear
  FULL_HOLDS: true;            -- false: no credit or full-buffer holds
  ALTERNATE: true;             -- false: loads and forwards always win
  HOLD_EXCHANGE: true;         -- false: a full hold queue holds S
  REENTRY_RULE: 3;             -- 0 re-entry exempt, 1 parked again on a fence bit, 2 any fence in S blocks the head, 3 only a fence that passes S

type
  source_t: 0..SOURCES-1;
  key_t: 0..KEYS-1;
  dest_t: 0..1;
  slot_t: scalarset(SLOTS);
  entry_t: scalarset(ENTRIES);
  count_t: 0..COUNTER_MAX;
  ahead_t: 0..HOLD_DEPTH+2;

  opcode_t: enum { NONE, LOAD, WRITE, FENCE };
  mask_t: enum { PART, FULL };
  slot_state_t: enum { FREE, OWNED, READ };

  request_t: record
    opcode: opcode_t;
    source: source_t;
    key: key_t;
    mask: mask_t;
    slot: slot_t;
    reentered: boolean;
    ghost_ahead: ahead_t;
  end;

  entry_rec_t: record
    valid: boolean;
    key: key_t;
    slot: slot_t;
    mask: mask_t;
  end;

  queue_rec_t: record
    valid: boolean;
    head: slot_t;
    tail: slot_t;
  end;

  east_rec_t: record
    is_write: boolean;
    slot: slot_t;
    read_done: boolean;
    source: source_t;
  end;

  response_rec_t: record
    slot: slot_t;
    wait: 0..1;
    read_done: boolean;
  end;

  ghost_write_t: record
    pending: boolean;
    slot: slot_t;
    mask: mask_t;
  end;

var
  -- stage registers
  stage_d: request_t;
  stage_s: request_t;

  -- write buffer
  slot_state: array[slot_t] of slot_state_t;
  slot_key: array[slot_t] of key_t;
  slot_source: array[slot_t] of source_t;
  entry_number: array[slot_t] of entry_t;
  link: array[slot_t] of slot_t;
  free_list: array[0..SLOTS-1] of slot_t;
  free_count: 0..SLOTS;

  -- scoreboard and queues
  scoreboard: array[entry_t] of entry_rec_t;
  queue: array[dest_t] of queue_rec_t;
  late_release: slot_t;

  -- load FIFO and hold queue
  load_fifo: array[0..LOAD_DEPTH-1] of key_t;
  load_count: 0..LOAD_DEPTH;
  hold: array[0..HOLD_DEPTH-1] of request_t;
  hold_count: 0..HOLD_DEPTH;

  -- fence control
  counter: array[source_t] of count_t;
  fence_bit: array[source_t] of boolean;

  -- egress and response
  east: array[0..EAST_DEPTH-1] of east_rec_t;
  east_count: 0..EAST_DEPTH;
  response: array[0..RESPONSE_DEPTH-1] of response_rec_t;
  response_count: 0..RESPONSE_DEPTH;
  round_robin: dest_t;
  last_grant_load: boolean;
  last_read_forward: boolean;

  -- transaction layer
  unacknowledged: array[source_t] of count_t;

  -- checker
  ghost_last: array[key_t] of ghost_write_t;
  ghost_order: array[dest_t] of array[0..SLOTS-1] of slot_t;
  ghost_order_count: array[dest_t] of 0..SLOTS;
  ghost_guard: array[source_t] of boolean;
  ghost_write_starve: 0..STARVE_LIMIT+1;
  ghost_read_starve: 0..STARVE_LIMIT+1;
  ghost_fence_stall: boolean;

function dest_of(k: key_t): dest_t;
begin
  if TWO_DESTS & k = KEYS - 1 then return 1; else return 0; endif;
end;

function covers(w: mask_t; l: mask_t): boolean;
begin
  return w = FULL | l = PART;
end;

function hit(k: key_t): boolean;
begin
  return exists e: entry_t do scoreboard[e].valid & scoreboard[e].key = k end;
end;

function hit_entry(k: key_t): entry_t;
var found: entry_t;
begin
  for e: entry_t do
    if scoreboard[e].valid then
      if scoreboard[e].key = k then found := e; endif;
    endif;
  endfor;
  return found;
end;

function has_free_entry(): boolean;
begin
  return exists e: entry_t do !scoreboard[e].valid end;
end;

function free_entry(): entry_t;
var found: entry_t;
begin
  for e: entry_t do
    if !scoreboard[e].valid then found := e; endif;
  endfor;
  return found;
end;

function load_fifo_has(k: key_t): boolean;
begin
  for i: 0..LOAD_DEPTH-1 do
    if i < load_count then
      if load_fifo[i] = k then return true; endif;
    endif;
  endfor;
  return false;
end;

function parked_of(s: source_t): boolean;
begin
  for i: 0..HOLD_DEPTH-1 do
    if i < hold_count then
      if hold[i].source = s then return true; endif;
    endif;
  endfor;
  return false;
end;

function forward_reads_slot(q: slot_t): boolean;
begin
  for i: 0..RESPONSE_DEPTH-1 do
    if i < response_count then
      if !response[i].read_done then
        if response[i].slot = q then return true; endif;
      endif;
    endif;
  endfor;
  return false;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.opcode := NONE;
end;

procedure order_pass(s: source_t; ahead: ahead_t);
begin
  assert ahead = 0 "requests of one source passed S out of arrival order";
  assert !ghost_guard[s] "request passed its source's fence";
  if stage_d.opcode != NONE then
    if stage_d.source = s then stage_d.ghost_ahead := stage_d.ghost_ahead - 1; endif;
  endif;
  for i: 0..HOLD_DEPTH-1 do
    if i < hold_count then
      if hold[i].source = s then hold[i].ghost_ahead := hold[i].ghost_ahead - 1; endif;
    endif;
  endfor;
end;

procedure free_push(q: slot_t);
begin
  assert free_count < SLOTS "free list overflow";
  free_list[free_count] := q;
  free_count := free_count + 1;
  slot_state[q] := FREE;
  undefine slot_key[q];
  undefine slot_source[q];
  undefine entry_number[q];
  undefine link[q];
end;

startstate
var i: 0..SLOTS;
begin
  clear_request(stage_d);
  clear_request(stage_s);
  for q: slot_t do
    slot_state[q] := FREE;
    undefine slot_key[q];
    undefine slot_source[q];
    undefine entry_number[q];
    undefine link[q];
  endfor;
  i := 0;
  for q: slot_t do
    free_list[i] := q;
    i := i + 1;
  endfor;
  free_count := SLOTS;
  for e: entry_t do
    undefine scoreboard[e];
    scoreboard[e].valid := false;
  endfor;
  for d: dest_t do
    undefine queue[d];
    queue[d].valid := false;
    undefine ghost_order[d];
    ghost_order_count[d] := 0;
  endfor;
  undefine late_release;
  undefine load_fifo;
  load_count := 0;
  undefine hold;
  hold_count := 0;
  for s: source_t do
    counter[s] := 0;
    fence_bit[s] := false;
    unacknowledged[s] := 0;
    ghost_guard[s] := false;
  endfor;
  undefine east;
  east_count := 0;
  undefine response;
  response_count := 0;
  round_robin := 0;
  last_grant_load := false;
  last_read_forward := false;
  for k: key_t do
    undefine ghost_last[k];
    ghost_last[k].pending := false;
  endfor;
  ghost_write_starve := 0;
  ghost_read_starve := 0;
  ghost_fence_stall := false;
end;

ruleset op: opcode_t; src: source_t; key: key_t; mask: mask_t;
        egr_ready: boolean; rsp_ready: boolean; ack: 0..SOURCES do
rule "cycle"
  (op = NONE -> (src = 0 & key = 0 & mask = FULL))
  & (op = FENCE -> (FENCES & src < FENCE_SOURCES & key = 0 & mask = FULL))
  & (PARTIAL_MASKS | mask = FULL)
  & (ack < SOURCES -> unacknowledged[ack] > 0)
  & (egr_ready -> east_count > 0)
  & (rsp_ready -> response_count > 0)
==>
var
  -- egress and response
  east_leaves: boolean;
  response_leaves: boolean;
  read_forward: 0..RESPONSE_DEPTH;
  read_egress: 0..EAST_DEPTH;
  forward_wants: 0..RESPONSE_DEPTH;
  egress_wants: 0..EAST_DEPTH;
  grant_load: boolean;
  grant_write: boolean;
  grant_dest: dest_t;
  grant_slot: slot_t;
  writes_ready: boolean;
  release_now: boolean;
  release_slot: slot_t;

  -- scoreboard stage
  s_valid: boolean;
  s_park: boolean;
  s_must_park: boolean;
  s_hold: boolean;
  s_exchange: boolean;
  s_pass: boolean;
  s_hit: boolean;
  s_entry: entry_t;
  s_forward: boolean;
  s_to_load_fifo: boolean;
  s_append: boolean;
  s_fence: boolean;
  s_updates: boolean;
  s_update_entry: entry_t;
  fence_in_s: boolean;

  -- hold queue and D
  head_clear: boolean;
  head_enters: boolean;
  s_free_next: boolean;
  d_allocates: boolean;
  d_advances: boolean;
  accept: boolean;
  moving: request_t;
  parked: request_t;
  incoming: request_t;
  q: slot_t;
  e: entry_t;
  d: dest_t;
  n: 0..HOLD_DEPTH+2;
  next_counter: array[source_t] of 0..COUNTER_MAX+1;
  appended_dest: 0..2;
begin
  ---------------------------------------------------------------- decide

  -- port transfers
  east_leaves := egr_ready & east[0].read_done;
  response_leaves := rsp_ready & response[0].read_done;

  -- read port
  forward_wants := RESPONSE_DEPTH;
  for i: 0..RESPONSE_DEPTH-1 do
    if forward_wants = RESPONSE_DEPTH & i < response_count then
      if !response[i].read_done & response[i].wait = 0 then forward_wants := i; endif;
    endif;
  endfor;
  egress_wants := EAST_DEPTH;
  for i: 0..EAST_DEPTH-1 do
    if egress_wants = EAST_DEPTH & i < east_count then
      if east[i].is_write & !east[i].read_done then egress_wants := i; endif;
    endif;
  endfor;
  read_forward := RESPONSE_DEPTH;
  read_egress := EAST_DEPTH;
  if forward_wants < RESPONSE_DEPTH & egress_wants < EAST_DEPTH then
    if ALTERNATE & last_read_forward then
      read_egress := egress_wants;
    else
      read_forward := forward_wants;
    endif;
  elsif forward_wants < RESPONSE_DEPTH then
    read_forward := forward_wants;
  else
    read_egress := egress_wants;
  endif;

  -- egress arbiter
  writes_ready := queue[0].valid | queue[1].valid;
  grant_load := false;
  grant_write := false;
  if east_count < EAST_DEPTH | !FULL_HOLDS then
    if load_count > 0 & writes_ready then
      if ALTERNATE & last_grant_load then grant_write := true; else grant_load := true; endif;
    elsif load_count > 0 then
      grant_load := true;
    elsif writes_ready then
      grant_write := true;
    endif;
  endif;
  if grant_write then
    if queue[round_robin].valid then grant_dest := round_robin; else grant_dest := 1 - round_robin; endif;
    grant_slot := queue[grant_dest].head;
  endif;

  -- scoreboard stage
  s_valid := stage_s.opcode != NONE;
  s_park := false;
  s_hold := false;
  s_exchange := false;
  s_forward := false;
  s_to_load_fifo := false;
  s_append := false;
  s_fence := false;
  s_updates := false;
  fence_in_s := s_valid & stage_s.opcode = FENCE;
  if s_valid then
    s_hit := false;
    if stage_s.opcode != FENCE then
      s_hit := hit(stage_s.key);
      if s_hit then s_entry := hit_entry(stage_s.key); endif;
    endif;
    if (!stage_s.reentered & (fence_bit[stage_s.source] | parked_of(stage_s.source)))
       | (stage_s.reentered & REENTRY_RULE = 1 & fence_bit[stage_s.source]) then
      s_park := true;
    elsif stage_s.opcode = FENCE then
      if FENCE_RETIRES | counter[stage_s.source] = 0 then
        s_fence := true;
      else
        s_hold := true;
      endif;
    elsif stage_s.opcode = WRITE then
      if counter[stage_s.source] = COUNTER_MAX then
        s_hold := true;
      elsif load_fifo_has(stage_s.key) then
        s_hold := true;
      elsif !s_hit & !has_free_entry() then
        s_hold := true;
      else
        s_append := true;
        s_updates := true;
        if s_hit then
          s_update_entry := s_entry;
        else
          s_update_entry := free_entry();
        endif;
      endif;
    else
      if !s_hit then
        if load_count = LOAD_DEPTH & FULL_HOLDS then s_hold := true; else s_to_load_fifo := true; endif;
      elsif !covers(scoreboard[s_entry].mask, stage_s.mask) then
        s_hold := true;
      elsif response_count = RESPONSE_DEPTH & FULL_HOLDS then
        s_hold := true;
      else
        s_forward := true;
      endif;
    endif;
  endif;

  -- hold-queue head and the full-queue exchange
  s_must_park := s_park;
  head_clear := false;
  if hold_count > 0 then
    head_clear := !fence_bit[hold[0].source];
    if (REENTRY_RULE = 2 | (REENTRY_RULE = 3 & !s_must_park)) & fence_in_s then
      if stage_s.source = hold[0].source then head_clear := false; endif;
    endif;
  endif;
  if s_park & hold_count = HOLD_DEPTH then
    if HOLD_EXCHANGE & head_clear then
      s_exchange := true;
    else
      s_hold := true;
    endif;
    s_park := false;
  endif;
  s_pass := s_valid & !s_hold & !s_park & !s_exchange;
  s_free_next := !s_valid | !s_hold;
  head_enters := head_clear & s_free_next;

  -- D stage
  d_allocates := stage_d.opcode = WRITE & isundefined(stage_d.slot) & (free_count > 0 | !FULL_HOLDS);
  d_advances := stage_d.opcode != NONE & s_free_next & !head_enters
                & (stage_d.opcode != WRITE | !isundefined(stage_d.slot) | d_allocates);
  accept := op != NONE & (stage_d.opcode = NONE | d_advances);
  assert !d_allocates | free_count > 0 "write buffer overflow";

  ---------------------------------------------------------------- checks on decisions

  -- rule 3 and the load's half of rule 2
  if s_valid & !s_park & !s_exchange & stage_s.opcode = LOAD then
    if ghost_last[stage_s.key].pending then
      assert !s_to_load_fifo "load went to the load FIFO while a write to its block was pending";
      if covers(ghost_last[stage_s.key].mask, stage_s.mask) then
        assert s_forward | s_hold "covered load was not forwarded";
        if s_forward then
          assert scoreboard[s_entry].slot = ghost_last[stage_s.key].slot "forward from another write than the youngest";
        endif;
      else
        assert !s_forward "forward from a write that does not cover the load";
      endif;
    else
      assert !s_forward "forward with no pending write";
    endif;
  endif;

  -- a fence never stalls another source
  if s_hold & fence_in_s & stage_d.opcode != NONE & !(fence_bit[stage_s.source] | parked_of(stage_s.source)) then
    if stage_d.source != stage_s.source then ghost_fence_stall := true; endif;
  endif;

  -- starvation counters
  if writes_ready & (east_count < EAST_DEPTH) & !grant_write then
    if ghost_write_starve <= STARVE_LIMIT then ghost_write_starve := ghost_write_starve + 1; endif;
  else
    ghost_write_starve := 0;
  endif;
  if egress_wants < EAST_DEPTH & read_egress = EAST_DEPTH then
    if ghost_read_starve <= STARVE_LIMIT then ghost_read_starve := ghost_read_starve + 1; endif;
  else
    ghost_read_starve := 0;
  endif;

  ---------------------------------------------------------------- apply

  -- counters and acknowledgments
  for s: source_t do next_counter[s] := counter[s]; endfor;
  if ack < SOURCES then
    unacknowledged[ack] := unacknowledged[ack] - 1;
    assert next_counter[ack] > 0 "acknowledgment below zero";
    next_counter[ack] := next_counter[ack] - 1;
  endif;
  if s_append then next_counter[stage_s.source] := next_counter[stage_s.source] + 1; endif;

  -- transfers at the ports
  if east_leaves then
    if east[0].is_write then
      assert unacknowledged[east[0].source] < COUNTER_MAX "transaction layer count overflow";
      unacknowledged[east[0].source] := unacknowledged[east[0].source] + 1;
    endif;
    for i: 0..EAST_DEPTH-1 do
      if i + 1 < east_count then east[i] := east[i+1]; endif;
    endfor;
    undefine east[east_count-1];
    east_count := east_count - 1;
    if read_egress < EAST_DEPTH then read_egress := read_egress - 1; endif;
  endif;
  if response_leaves then
    for i: 0..RESPONSE_DEPTH-1 do
      if i + 1 < response_count then response[i] := response[i+1]; endif;
    endfor;
    undefine response[response_count-1];
    response_count := response_count - 1;
    if read_forward < RESPONSE_DEPTH then read_forward := read_forward - 1; endif;
  endif;

  -- slot return from earlier reads
  for k: slot_t do
    if slot_state[k] = READ then
      if SLOT_RETURN = 1 | !forward_reads_slot(k) then free_push(k); endif;
    endif;
  endfor;

  -- read port
  if read_forward < RESPONSE_DEPTH then
    response[read_forward].read_done := true;
    last_read_forward := true;
  endif;
  if read_egress < EAST_DEPTH then
    q := east[read_egress].slot;
    east[read_egress].read_done := true;
    east[read_egress].source := slot_source[q];
    undefine east[read_egress].slot;
    last_read_forward := false;
    if SLOT_RETURN = 0 then free_push(q); else slot_state[q] := READ; endif;
  endif;
  for i: 0..RESPONSE_DEPTH-1 do
    if i < response_count then
      if response[i].wait > 0 then response[i].wait := 0; endif;
    endif;
  endfor;

  -- late entry release of the first plan
  if !isundefined(late_release) then
    for f: entry_t do
      if scoreboard[f].valid then
        if scoreboard[f].slot = late_release & !(s_updates & s_update_entry = f) then
          undefine scoreboard[f];
          scoreboard[f].valid := false;
        endif;
      endif;
    endfor;
    undefine late_release;
  endif;

  -- egress grant
  release_now := false;
  if grant_load then
    assert east_count < EAST_DEPTH "egress transfer lost, east buffer full";
    east[east_count].is_write := false;
    east[east_count].read_done := true;
    east_count := east_count + 1;
    for i: 0..LOAD_DEPTH-1 do
      if i + 1 < load_count then load_fifo[i] := load_fifo[i+1]; endif;
    endfor;
    undefine load_fifo[load_count-1];
    load_count := load_count - 1;
    last_grant_load := true;
  endif;
  if grant_write then
    assert east_count < EAST_DEPTH "egress transfer lost, east buffer full";
    q := grant_slot;
    d := grant_dest;
    assert ghost_order_count[d] > 0 "write left that was never ordered";
    assert ghost_order[d][0] = q "write left ahead of an older write to its destination";
    for i: 0..SLOTS-1 do
      if i + 1 < ghost_order_count[d] then ghost_order[d][i] := ghost_order[d][i+1]; endif;
    endfor;
    undefine ghost_order[d][ghost_order_count[d]-1];
    ghost_order_count[d] := ghost_order_count[d] - 1;
    assert !load_fifo_has(slot_key[q]) "write left ahead of an older load to its block";
    if ghost_last[slot_key[q]].pending then
      if ghost_last[slot_key[q]].slot = q then
        undefine ghost_last[slot_key[q]];
        ghost_last[slot_key[q]].pending := false;
      endif;
    endif;

    east[east_count].is_write := true;
    east[east_count].slot := q;
    east[east_count].read_done := false;
    east_count := east_count + 1;

    if queue[d].head = queue[d].tail then
      undefine queue[d];
      queue[d].valid := false;
    else
      queue[d].head := link[q];
    endif;
    round_robin := 1 - d;
    last_grant_load := false;

    if SLOT_RETURN = 0 then
      late_release := q;
    else
      e := entry_number[q];
      if scoreboard[e].valid then
        if scoreboard[e].slot = q & (!S_UPDATE_WINS | !(s_updates & s_update_entry = e)) then
          release_now := true;
          release_slot := q;
        endif;
      endif;
    endif;
  endif;

  -- scoreboard stage outcome
  appended_dest := 2;
  if s_pass then
    order_pass(stage_s.source, stage_s.ghost_ahead);
  endif;
  if s_fence then
    if next_counter[stage_s.source] != 0 then
      fence_bit[stage_s.source] := true;
      ghost_guard[stage_s.source] := true;
    endif;
  endif;
  if s_append then
    q := stage_s.slot;
    d := dest_of(stage_s.key);
    e := s_update_entry;
    scoreboard[e].valid := true;
    scoreboard[e].key := stage_s.key;
    scoreboard[e].slot := q;
    scoreboard[e].mask := stage_s.mask;
    entry_number[q] := e;
    slot_key[q] := stage_s.key;
    slot_source[q] := stage_s.source;
    if queue[d].valid then
      link[queue[d].tail] := q;
      queue[d].tail := q;
    else
      queue[d].valid := true;
      queue[d].head := q;
      queue[d].tail := q;
    endif;
    appended_dest := d;
    ghost_order[d][ghost_order_count[d]] := q;
    ghost_order_count[d] := ghost_order_count[d] + 1;
    ghost_last[stage_s.key].pending := true;
    ghost_last[stage_s.key].slot := q;
    ghost_last[stage_s.key].mask := stage_s.mask;
  endif;
  if s_to_load_fifo then
    assert load_count < LOAD_DEPTH "load lost, load FIFO full";
    load_fifo[load_count] := stage_s.key;
    load_count := load_count + 1;
  endif;
  if s_forward then
    assert response_count < RESPONSE_DEPTH "forward lost, no response credit";
    response[response_count].slot := scoreboard[s_entry].slot;
    response[response_count].wait := 1;
    response[response_count].read_done := false;
    response_count := response_count + 1;
  endif;

  -- grant release after the S update, so the update wins when both name one entry
  if release_now then
    e := entry_number[release_slot];
    if !S_UPDATE_WINS | scoreboard[e].slot = release_slot then
      undefine scoreboard[e];
      scoreboard[e].valid := false;
    endif;
  endif;

  -- a queue emptied by this grant keeps the slot appended in the same cycle
  if grant_write & appended_dest = grant_dest & !APPEND_KEEPS_QUEUE then
    if queue[grant_dest].head = queue[grant_dest].tail then
      undefine queue[grant_dest];
      queue[grant_dest].valid := false;
    endif;
  endif;

  -- fence bits and counters
  for s: source_t do
    assert next_counter[s] <= COUNTER_MAX "source counter overflow";
    counter[s] := next_counter[s];
    if counter[s] = 0 then
      fence_bit[s] := false;
      ghost_guard[s] := false;
    endif;
  endfor;

  -- stage moves
  clear_request(moving);
  clear_request(parked);
  if head_enters then
    moving := hold[0];
    moving.reentered := true;
    for i: 0..HOLD_DEPTH-1 do
      if i + 1 < hold_count then hold[i] := hold[i+1]; endif;
    endfor;
    undefine hold[hold_count-1];
    hold_count := hold_count - 1;
  endif;
  if s_park | s_exchange then
    parked := stage_s;
    parked.reentered := false;
    hold[hold_count] := parked;
    hold_count := hold_count + 1;
  endif;

  if d_allocates then
    q := free_list[0];
    for i: 0..SLOTS-1 do
      if i + 1 < free_count then free_list[i] := free_list[i+1]; endif;
    endfor;
    undefine free_list[free_count-1];
    free_count := free_count - 1;
    assert !forward_reads_slot(q) "slot rewritten before a forward read it";
    slot_state[q] := OWNED;
    stage_d.slot := q;
  endif;

  if head_enters then
    stage_s := moving;
  elsif d_advances then
    stage_s := stage_d;
  elsif !s_valid | !s_hold then
    clear_request(stage_s);
  endif;

  if accept then
    clear_request(incoming);
    incoming.opcode := op;
    incoming.source := src;
    incoming.reentered := false;
    if op != FENCE then
      incoming.key := key;
      incoming.mask := mask;
    endif;
    n := 0;
    if stage_s.opcode != NONE then
      if stage_s.source = src then n := n + 1; endif;
    endif;
    for i: 0..HOLD_DEPTH-1 do
      if i < hold_count then
        if hold[i].source = src then n := n + 1; endif;
      endif;
    endfor;
    incoming.ghost_ahead := n;
    stage_d := incoming;
  elsif d_advances then
    clear_request(stage_d);
  endif;
endrule;
endruleset;

invariant "slot has one owner"
  forall k: slot_t do
    (slot_state[k] = FREE) = (exists i: 0..SLOTS-1 do i < free_count & free_list[i] = k end)
  end
  & forall i: 0..SLOTS-1 do forall j: 0..SLOTS-1 do
      (i < j & j < free_count) -> free_list[i] != free_list[j]
    end end;

invariant "one entry per block"
  forall e: entry_t do forall f: entry_t do
    (e != f & scoreboard[e].valid & scoreboard[f].valid) -> scoreboard[e].key != scoreboard[f].key
  end end;

invariant "a fence never stalls another source"
  !ghost_fence_stall;

invariant "writes are granted within the bound"
  ghost_write_starve <= STARVE_LIMIT;

invariant "egress reads are served within the bound"
  ghost_read_starve <= STARVE_LIMIT;
