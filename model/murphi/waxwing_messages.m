-- Waxwing-OE message model: accelerator side, ordering engine and transaction layer.
-- The engine is atomic here (one rule is one decision of one unit). The ghost age
-- matrix belongs to the checker and is never read by the engine's rules.

const
  TOKENS: 3;
  SOURCES: 2;
  BLOCKS: 3;
  SLOTS: 3;
  ENTRIES: 2;
  LOAD_DEPTH: 2;
  HOLD_DEPTH: 2;
  EGRESS_DEPTH: 2;
  RESPONSE_DEPTH: 1;
  COUNTER_MAX: 2;

  -- variant switches
  FORWARD_SAME_SOURCE: false;
  CORE_RESET: false;
  TL_RESET_WITH_CORE: true;
  LOAD_KEY_CHECK: true;

type
  token_t: scalarset(TOKENS);
  source_t: 0..SOURCES-1;
  block_t: 0..BLOCKS-1;
  dest_t: 0..1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..COUNTER_MAX;

  opcode_t: enum { LOAD, WRITE, FENCE };
  mask_t: enum { PART, FULL };
  phase_t: enum { IDLE, OFFERED, PARKED, QUEUED, LOAD_WAIT, EGRESS, AT_TL, RESPONSE };
  outcome_t: enum { HOLD, PARK, RETIRE, FORWARD, TO_LOAD_FIFO, APPEND };

  request_t: record
    phase: phase_t;
    opcode: opcode_t;
    source: source_t;
    block: block_t;
    mask: mask_t;
    slot: slot_t;
    data: token_t;
    expect: token_t;
    stale: boolean;
    guarded: boolean;
  end;

  entry_rec_t: record
    valid: boolean;
    block: block_t;
    slot: slot_t;
    mask: mask_t;
    source: source_t;
  end;

  offer_fifo_t: record count: 0..TOKENS; item: array[0..TOKENS-1] of token_t; end;
  hold_fifo_t: record count: 0..HOLD_DEPTH; item: array[0..HOLD_DEPTH-1] of token_t; end;
  load_fifo_t: record count: 0..LOAD_DEPTH; item: array[0..LOAD_DEPTH-1] of token_t; end;
  egress_fifo_t: record count: 0..EGRESS_DEPTH; item: array[0..EGRESS_DEPTH-1] of token_t; end;
  response_fifo_t: record count: 0..RESPONSE_DEPTH; item: array[0..RESPONSE_DEPTH-1] of token_t; end;
  queue_t: record count: 0..SLOTS; item: array[0..SLOTS-1] of slot_t; end;

var
  -- accelerator side and checker
  request: array[token_t] of request_t;
  older: array[token_t] of array[token_t] of boolean;
  offer: offer_fifo_t;

  -- engine
  scoreboard: array[entry_t] of entry_rec_t;
  slot_free: array[slot_t] of boolean;
  slot_writer: array[slot_t] of token_t;
  queue: array[dest_t] of queue_t;
  load_fifo: load_fifo_t;
  hold: hold_fifo_t;
  counter: array[source_t] of count_t;
  fence_bit: array[source_t] of boolean;
  underflow: boolean;
  egress: egress_fifo_t;
  response: response_fifo_t;

function dest_of(b: block_t): dest_t;
begin
  if b = BLOCKS - 1 then return 1; else return 0; endif;
end;

function covers(w: mask_t; l: mask_t): boolean;
begin
  return w = FULL | l = PART;
end;

procedure clear_request(t: token_t);
begin
  undefine request[t];
  request[t].phase := IDLE;
  request[t].stale := false;
  request[t].guarded := false;
  for u: token_t do
    older[t][u] := false;
    older[u][t] := false;
  endfor;
end;

-- checker functions

function passed(t: token_t): boolean;
begin
  return request[t].phase = QUEUED | request[t].phase = LOAD_WAIT
       | request[t].phase = EGRESS | request[t].phase = AT_TL
       | request[t].phase = RESPONSE;
end;

function pending_write(t: token_t): boolean;
begin
  return request[t].phase = QUEUED;
end;

function has_pending(b: block_t): boolean;
begin
  return exists w: token_t do pending_write(w) & request[w].block = b end;
end;

-- youngest pending write to the block, from the checker's age matrix
function ghost_youngest(b: block_t): token_t;
var found: token_t;
begin
  undefine found;
  for w: token_t do
    if pending_write(w) & request[w].block = b then
      if isundefined(found) then
        found := w;
      elsif older[found][w] then
        found := w;
      endif;
    endif;
  endfor;
  return found;
end;

function unacknowledged(s: source_t): 0..TOKENS;
var n: 0..TOKENS;
begin
  n := 0;
  for t: token_t do
    if (request[t].phase = QUEUED | request[t].phase = EGRESS | request[t].phase = AT_TL)
       & request[t].opcode = WRITE & request[t].source = s then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function parked_of(s: source_t): boolean;
begin
  for i: 0..HOLD_DEPTH-1 do
    if i < hold.count then
      if request[hold.item[i]].source = s then return true; endif;
    endif;
  endfor;
  return false;
end;

function lookup(b: block_t): 0..ENTRIES;
begin
  for e: entry_t do
    if scoreboard[e].valid then
      if scoreboard[e].block = b then return e; endif;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if !scoreboard[e].valid then return e; endif;
  endfor;
  return ENTRIES;
end;

function free_slot(): 0..SLOTS;
begin
  for q: slot_t do
    if slot_free[q] then return q; endif;
  endfor;
  return SLOTS;
end;

function load_fifo_has(b: block_t): boolean;
begin
  for i: 0..LOAD_DEPTH-1 do
    if i < load_fifo.count then
      if request[load_fifo.item[i]].block = b then return true; endif;
    endif;
  endfor;
  return false;
end;

-- engine decision at the scoreboard stage
function outcome(t: token_t; reentered: boolean): outcome_t;
var e: 0..ENTRIES;
begin
  if !reentered & (fence_bit[request[t].source] | parked_of(request[t].source)) then
    if hold.count < HOLD_DEPTH then return PARK; else return HOLD; endif;
  endif;

  if request[t].opcode = FENCE then return RETIRE; endif;

  e := lookup(request[t].block);
  if request[t].opcode = WRITE then
    if counter[request[t].source] = COUNTER_MAX then return HOLD; endif;
    if LOAD_KEY_CHECK & load_fifo_has(request[t].block) then return HOLD; endif;
    if free_slot() = SLOTS then return HOLD; endif;
    if e = ENTRIES & free_entry() = ENTRIES then return HOLD; endif;
    return APPEND;
  endif;

  if e = ENTRIES then
    if load_fifo.count = LOAD_DEPTH then return HOLD; endif;
    return TO_LOAD_FIFO;
  endif;
  if !covers(scoreboard[e].mask, request[t].mask) then return HOLD; endif;
  if FORWARD_SAME_SOURCE & scoreboard[e].source != request[t].source then return HOLD; endif;
  if response.count = RESPONSE_DEPTH then return HOLD; endif;
  return FORWARD;
end;

-- checker at the order point
procedure order_point(t: token_t);
var y: token_t;
var expect_forward: boolean;
begin
  for w: token_t do
    if request[w].guarded then
      assert request[w].source != request[t].source "request passed its source's fence";
    endif;
  endfor;

  if request[t].opcode = LOAD then
    expect_forward := has_pending(request[t].block);
    if expect_forward then
      y := ghost_youngest(request[t].block);
      expect_forward := covers(request[y].mask, request[t].mask);
    endif;
    if expect_forward & FORWARD_SAME_SOURCE then
      expect_forward := request[y].source = request[t].source;
    endif;
    if expect_forward then request[t].expect := y; endif;
  endif;

  if request[t].opcode = FENCE then
    for w: token_t do
      if (request[w].phase = QUEUED | request[w].phase = EGRESS
          | (request[w].phase = AT_TL & !request[w].stale))
         & request[w].opcode = WRITE & request[w].source = request[t].source then
        request[w].guarded := true;
      endif;
    endfor;
  endif;

  for u: token_t do
    if passed(u) then older[u][t] := true; endif;
  endfor;
end;

procedure pass_s(t: token_t; o: outcome_t);
var e: 0..ENTRIES;
var q: 0..SLOTS;
var d: dest_t;
var s: source_t;
begin
  s := request[t].source;
  if o = PARK then
    hold.item[hold.count] := t;
    hold.count := hold.count + 1;
    request[t].phase := PARKED;
    return;
  endif;

  order_point(t);

  switch o
  case RETIRE:
    if counter[s] != 0 then fence_bit[s] := true; endif;
    clear_request(t);

  case APPEND:
    q := free_slot();
    slot_free[q] := false;
    slot_writer[q] := t;
    request[t].slot := q;
    e := lookup(request[t].block);
    if e = ENTRIES then
      e := free_entry();
      scoreboard[e].valid := true;
      scoreboard[e].block := request[t].block;
    endif;
    scoreboard[e].slot := q;
    scoreboard[e].mask := request[t].mask;
    scoreboard[e].source := s;
    d := dest_of(request[t].block);
    queue[d].item[queue[d].count] := q;
    queue[d].count := queue[d].count + 1;
    counter[s] := counter[s] + 1;
    request[t].phase := QUEUED;

  case TO_LOAD_FIFO:
    assert isundefined(request[t].expect) "load missed while a covering write was pending";
    load_fifo.item[load_fifo.count] := t;
    load_fifo.count := load_fifo.count + 1;
    request[t].phase := LOAD_WAIT;

  case FORWARD:
    e := lookup(request[t].block);
    assert !isundefined(request[t].expect) "load forwarded without a covering youngest write";
    request[t].data := slot_writer[scoreboard[e].slot];
    response.item[response.count] := t;
    response.count := response.count + 1;
    request[t].phase := RESPONSE;
  endswitch;
end;

procedure release_entry(q: slot_t);
begin
  for e: entry_t do
    if scoreboard[e].valid then
      if scoreboard[e].slot = q then
        undefine scoreboard[e];
        scoreboard[e].valid := false;
      endif;
    endif;
  endfor;
end;

procedure egress_push(t: token_t);
begin
  egress.item[egress.count] := t;
  egress.count := egress.count + 1;
  request[t].phase := EGRESS;
end;

procedure ack_one(t: token_t);
var s: source_t;
begin
  s := request[t].source;
  if counter[s] = 0 then
    assert !TL_RESET_WITH_CORE "acknowledgment of a write that was never counted";
    underflow := true;
  else
    counter[s] := counter[s] - 1;
  endif;
  if counter[s] = 0 then fence_bit[s] := false; endif;
  clear_request(t);
end;

procedure core_reset();
begin
  for e: entry_t do
    undefine scoreboard[e];
    scoreboard[e].valid := false;
  endfor;
  for q: slot_t do
    slot_free[q] := true;
    undefine slot_writer[q];
  endfor;
  undefine queue;
  for d: dest_t do queue[d].count := 0; endfor;
  undefine load_fifo;
  load_fifo.count := 0;
  undefine hold;
  hold.count := 0;
  undefine egress;
  egress.count := 0;
  undefine response;
  response.count := 0;
  for s: source_t do
    counter[s] := 0;
    fence_bit[s] := false;
  endfor;
  underflow := false;

  -- the transaction layer keeps its writes unless it is reset too
  for t: token_t do
    if request[t].phase = AT_TL & !TL_RESET_WITH_CORE then
      request[t].stale := true;
      request[t].guarded := false;
      for u: token_t do
        older[t][u] := false;
        older[u][t] := false;
      endfor;
    elsif request[t].phase != IDLE & request[t].phase != OFFERED then
      clear_request(t);
    endif;
  endfor;
end;

startstate
begin
  for t: token_t do clear_request(t); endfor;
  undefine offer;
  offer.count := 0;
  core_reset();
end;

-- accelerator side offers a request
ruleset t: token_t; op: opcode_t; s: source_t; b: block_t; m: mask_t do
  rule "offer"
    request[t].phase = IDLE & (op != FENCE | (b = 0 & m = FULL))
  ==>
  begin
    request[t].phase := OFFERED;
    request[t].opcode := op;
    request[t].source := s;
    request[t].stale := false;
    request[t].guarded := false;
    if op != FENCE then
      request[t].block := b;
      request[t].mask := m;
    endif;
    offer.item[offer.count] := t;
    offer.count := offer.count + 1;
  endrule;
endruleset;

-- hold-queue head re-enters ahead of new input
rule "reenter"
  hold.count > 0
  & !fence_bit[request[hold.item[0]].source]
  & outcome(hold.item[0], true) != HOLD
==>
var t: token_t;
begin
  t := hold.item[0];
  for i: 0..HOLD_DEPTH-1 do
    if i + 1 < hold.count then hold.item[i] := hold.item[i+1]; endif;
  endfor;
  undefine hold.item[hold.count-1];
  hold.count := hold.count - 1;
  pass_s(t, outcome(t, true));
endrule;

rule "accept"
  offer.count > 0
  & !(hold.count > 0 & !fence_bit[request[hold.item[0]].source])
  & outcome(offer.item[0], false) != HOLD
==>
var t: token_t;
begin
  t := offer.item[0];
  for i: 0..TOKENS-1 do
    if i + 1 < offer.count then offer.item[i] := offer.item[i+1]; endif;
  endfor;
  undefine offer.item[offer.count-1];
  offer.count := offer.count - 1;
  pass_s(t, outcome(t, false));
endrule;

-- egress grants
rule "grant load"
  load_fifo.count > 0 & egress.count < EGRESS_DEPTH
==>
var t: token_t;
begin
  t := load_fifo.item[0];
  for i: 0..LOAD_DEPTH-1 do
    if i + 1 < load_fifo.count then load_fifo.item[i] := load_fifo.item[i+1]; endif;
  endfor;
  undefine load_fifo.item[load_fifo.count-1];
  load_fifo.count := load_fifo.count - 1;
  egress_push(t);
endrule;

ruleset d: dest_t do
  rule "grant write"
    queue[d].count > 0 & egress.count < EGRESS_DEPTH
  ==>
  var q: slot_t;
  var t: token_t;
  begin
    q := queue[d].item[0];
    for i: 0..SLOTS-1 do
    if i + 1 < queue[d].count then queue[d].item[i] := queue[d].item[i+1]; endif;
  endfor;
  undefine queue[d].item[queue[d].count-1];
  queue[d].count := queue[d].count - 1;
    t := slot_writer[q];
    release_entry(q);
    slot_free[q] := true;
    undefine slot_writer[q];
    undefine request[t].slot;
    egress_push(t);
  endrule;
endruleset;

-- transaction layer takes the egress head
rule "egress transfer"
  egress.count > 0
==>
var t: token_t;
begin
  t := egress.item[0];
  for i: 0..EGRESS_DEPTH-1 do
    if i + 1 < egress.count then egress.item[i] := egress.item[i+1]; endif;
  endfor;
  undefine egress.item[egress.count-1];
  egress.count := egress.count - 1;

  assert request[t].phase = EGRESS "egress transfer of a request that is not granted";
  -- every older request still inside the engine must not conflict
  for u: token_t do
    if older[u][t] & (request[u].phase = QUEUED | request[u].phase = LOAD_WAIT | request[u].phase = EGRESS) then
      if request[t].opcode = WRITE & request[u].opcode = WRITE then
        assert dest_of(request[u].block) != dest_of(request[t].block)
          "write overtook an older write to its destination";
      endif;
      if request[t].opcode = LOAD & request[u].opcode = WRITE then
        assert request[u].block != request[t].block "load overtook an older write to its block";
      endif;
      if request[t].opcode = WRITE & request[u].opcode = LOAD then
        assert request[u].block != request[t].block "write overtook an older load to its block";
      endif;
    endif;
  endfor;

  if request[t].opcode = WRITE then
    request[t].phase := AT_TL;
  else
    clear_request(t);
  endif;
endrule;

-- accelerator side takes a forward response
rule "response transfer"
  response.count > 0
==>
var t: token_t;
begin
  t := response.item[0];
  for i: 0..RESPONSE_DEPTH-1 do
    if i + 1 < response.count then response.item[i] := response.item[i+1]; endif;
  endfor;
  undefine response.item[response.count-1];
  response.count := response.count - 1;
  assert request[t].phase = RESPONSE "response for a request that was not forwarded";
  assert request[t].data = request[t].expect "forward returned other data than the youngest earlier covering write";
  clear_request(t);
endrule;

-- acknowledgment word, one or two lanes, any delay
ruleset a: token_t; b: token_t do
  rule "acknowledge"
    request[a].phase = AT_TL
    & (a = b | request[b].phase = AT_TL)
  ==>
  begin
    ack_one(a);
    if a != b then ack_one(b); endif;
  endrule;
endruleset;

rule "core reset"
  CORE_RESET
==>
begin
  core_reset();
endrule;

-- ownership
invariant "slot has one owner"
  forall q: slot_t do
    (slot_free[q] -> isundefined(slot_writer[q]))
    & (!slot_free[q] -> (request[slot_writer[q]].phase = QUEUED & request[slot_writer[q]].slot = q))
  end;

invariant "pending write owns a slot"
  forall t: token_t do
    request[t].phase = QUEUED -> (!slot_free[request[t].slot] & slot_writer[request[t].slot] = t)
  end;

invariant "one entry per block"
  forall e: entry_t do forall f: entry_t do
    (e != f & scoreboard[e].valid & scoreboard[f].valid) -> scoreboard[e].block != scoreboard[f].block
  end end;

invariant "entry points at the youngest pending write"
  forall e: entry_t do
    scoreboard[e].valid ->
      (!slot_free[scoreboard[e].slot]
       & request[slot_writer[scoreboard[e].slot]].block = scoreboard[e].block
       & has_pending(scoreboard[e].block)
       & ghost_youngest(scoreboard[e].block) = slot_writer[scoreboard[e].slot])
  end;

invariant "pending write is tracked by an entry"
  forall t: token_t do
    pending_write(t) -> lookup(request[t].block) != ENTRIES
  end;

invariant "counter counts unacknowledged writes"
  forall s: source_t do
    TL_RESET_WITH_CORE ->
      counter[s] = unacknowledged(s)
  end;

-- Without an age matrix the arbiter chooses among the load FIFO head and the
-- queue heads with no age information. Every such choice is safe only if no
-- candidate has an older conflicting request still waiting.
invariant "grant needs no age order"
  forall t: token_t do
    ((request[t].phase = LOAD_WAIT & load_fifo.item[0] = t)
     | (request[t].phase = QUEUED & queue[dest_of(request[t].block)].item[0] = request[t].slot))
    ->
    forall u: token_t do
      older[u][t] ->
        !((request[u].phase = QUEUED & request[t].opcode = LOAD & request[u].block = request[t].block)
          | (request[u].phase = QUEUED & request[t].opcode = WRITE
             & dest_of(request[u].block) = dest_of(request[t].block))
          | (request[u].phase = LOAD_WAIT & request[t].opcode = WRITE & request[u].block = request[t].block))
    end
  end;

-- deadlock
liveness "drains"
  forall t: token_t do request[t].phase = IDLE end
  & forall s: source_t do !fence_bit[s] end;
