-- sizes, scaled from 8-bit sequence numbers, 128 contexts and credits,
-- 40 queue credits, 128 replay entries, a 16-entry result FIFO, a 16-entry
-- request FIFO and the top's 68 entries for a port's requests
const
  SEQ_COUNT: 8;
  CONTEXT_COUNT: 4;
  CREDIT_COUNT: 2;
  REPLAY_DEPTH: 4;
  COUNT_MOD: 8;
  RESULT_FIFO_DEPTH: 2;
  LINK_DEPTH: 1;
  QUEUE_CREDITS: 1;
  TOP_DEPTH: 1;
  REQUEST_FIFO_DEPTH: 1;
  STRAY_REPLAYS: 0;
  -- the liveness check, which a run that checks safety alone turns off
  CHECK_LIVENESS: true;

-- fixes this model needed; run.sh clears each in turn and expects its check
-- to fail
  HOST_WINDOW_GATE: true;
  TX_COPY_WAITS: true;
  QUEUE_GATE: true;
  RESEND_WAITS: true;
  REPLAY_MERGES: true;

type
  count_t: 0..COUNT_MOD-1;
  seq_t: 0..SEQ_COUNT-1;
  context_t: 0..CONTEXT_COUNT-1;
  slot_t: 0..REPLAY_DEPTH-1;

  -- a search's number is its sequence number and also the data of its result
  request_kind_t: enum { SEARCH, REPLAY };
  request_t: record
    kind: request_kind_t;
    number: count_t;
    first: seq_t;
  end;

  entry_kind_t: enum { RELEASED, REPLAYED, REJECTED };
  entry_t: record
    kind: entry_kind_t;
    seq: seq_t;
    data: count_t;
  end;

  burst_kind_t: enum { RESULT_BURST, CREDIT_BURST, ERROR_BURST };
  burst_t: record
    kind: burst_kind_t;
    seq: seq_t;
    data: count_t;
    released: count_t;
    next_seq: seq_t;
    taken: count_t;
  end;

  request_queue_t: record
    items: array [0..LINK_DEPTH-1] of request_t;
    count: 0..LINK_DEPTH;
  end;

  result_fifo_t: record
    items: array [0..RESULT_FIFO_DEPTH-1] of entry_t;
    count: 0..RESULT_FIFO_DEPTH;
  end;

  request_fifo_t: record
    items: array [0..REQUEST_FIFO_DEPTH-1] of request_t;
    count: 0..REQUEST_FIFO_DEPTH;
  end;

  burst_queue_t: record
    items: array [0..LINK_DEPTH-1] of burst_t;
    count: 0..LINK_DEPTH;
  end;

var
  -- host
  host_next_new: count_t;
  host_acked: count_t;
  host_released: count_t;
  host_deliver: count_t;
  host_taken: count_t;

  -- links
  request_link: request_queue_t;
  result_link: burst_queue_t;

  -- partition, request FIFO and core side
  request_fifo: request_fifo_t;
  next_expected: seq_t;

  -- top
  outstanding: array [context_t] of boolean;
  result_valid: array [context_t] of boolean;
  request_number: array [context_t] of count_t;
  queued: array [context_t] of boolean;
  taken: count_t;
  released: count_t;
  replay_buffer: array [slot_t] of count_t;
  replay_active: boolean;
  replay_next: seq_t;
  replay_end: seq_t;
  error_pending: boolean;
  error_seq: seq_t;
  free_count: 0..RESULT_FIFO_DEPTH;

  -- partition, result FIFO and transmit side
  result_fifo: result_fifo_t;
  tx_in_reset: boolean;
  tx_credit_fresh: boolean;

  -- once set, no further reset is applied
  settled: boolean;

  -- replay requests outside the window that the host may still send
  strays_left: 0..STRAY_REPLAYS;

function distance(later: count_t; earlier: count_t): count_t;
begin
  return (later + COUNT_MOD - earlier) % COUNT_MOD;
end;

function seq_distance(later: seq_t; earlier: seq_t): seq_t;
begin
  return (later + SEQ_COUNT - earlier) % SEQ_COUNT;
end;

function head_seq(): seq_t;
begin
  return released % SEQ_COUNT;
end;

function outstanding_count(): 0..CONTEXT_COUNT;
var total: 0..CONTEXT_COUNT;
begin
  total := 0;
  for c: context_t do
    if outstanding[c] then total := total + 1; endif;
  endfor;
  return total;
end;

function queued_count(): 0..CONTEXT_COUNT;
var total: 0..CONTEXT_COUNT;
begin
  total := 0;
  for c: context_t do
    if queued[c] then total := total + 1; endif;
  endfor;
  return total;
end;

function replay_in_flight(): boolean;
begin
  for i: 0..LINK_DEPTH-1 do
    if i < request_link.count & request_link.items[i].kind = REPLAY then return true; endif;
  endfor;
  for i: 0..REQUEST_FIFO_DEPTH-1 do
    if i < request_fifo.count & request_fifo.items[i].kind = REPLAY then return true; endif;
  endfor;
  return false;
end;

-- queue procedures

procedure send_request(kind: request_kind_t; number: count_t; first: seq_t);
begin
  assert request_link.count < LINK_DEPTH "request link full";
  request_link.items[request_link.count].kind := kind;
  if kind = SEARCH then
    request_link.items[request_link.count].number := number;
  else
    request_link.items[request_link.count].first := first;
  endif;
  request_link.count := request_link.count + 1;
end;

procedure pop_request_link();
begin
  for i: 0..LINK_DEPTH-1 do
    if i < LINK_DEPTH - 1 then
      request_link.items[i] := request_link.items[i + 1];
    else
      undefine request_link.items[i];
    endif;
  endfor;
  request_link.count := request_link.count - 1;
end;

procedure push_entry(kind: entry_kind_t; seq: seq_t; data: count_t);
begin
  assert result_fifo.count < RESULT_FIFO_DEPTH "result FIFO overflow";
  result_fifo.items[result_fifo.count].kind := kind;
  result_fifo.items[result_fifo.count].seq := seq;
  if kind != REJECTED then
    result_fifo.items[result_fifo.count].data := data;
  endif;
  result_fifo.count := result_fifo.count + 1;
  free_count := free_count - 1;
end;

procedure pop_result_fifo();
begin
  for i: 0..RESULT_FIFO_DEPTH-1 do
    if i < RESULT_FIFO_DEPTH - 1 then
      result_fifo.items[i] := result_fifo.items[i + 1];
    else
      undefine result_fifo.items[i];
    endif;
  endfor;
  result_fifo.count := result_fifo.count - 1;
end;

procedure send_burst(kind: burst_kind_t; seq: seq_t; data: count_t);
var slot: 0..LINK_DEPTH-1;
begin
  assert result_link.count < LINK_DEPTH "result link full";
  slot := result_link.count;
  result_link.items[slot].kind := kind;
  if kind != CREDIT_BURST then
    result_link.items[slot].seq := seq;
  endif;
  if kind = RESULT_BURST then
    result_link.items[slot].data := data;
  endif;
  if tx_credit_fresh then
    result_link.items[slot].released := released;
    result_link.items[slot].next_seq := next_expected;
    result_link.items[slot].taken := taken;
  else
    -- reset value of the transmit side's copy
    result_link.items[slot].released := 0;
    result_link.items[slot].next_seq := 0;
    result_link.items[slot].taken := 0;
  endif;
  result_link.count := result_link.count + 1;
end;

procedure pop_result_link();
begin
  for i: 0..LINK_DEPTH-1 do
    if i < LINK_DEPTH - 1 then
      result_link.items[i] := result_link.items[i + 1];
    else
      undefine result_link.items[i];
    endif;
  endfor;
  result_link.count := result_link.count - 1;
end;

-- core side of the partition and the top

procedure core_take(request: request_t);
var seq: seq_t;
var context: context_t;
var distance_back: seq_t;
begin
  if request.kind = SEARCH then
    seq := request.number % SEQ_COUNT;
    if seq = next_expected then
      context := seq % CONTEXT_COUNT;
      assert !outstanding[context] "two outstanding requests share a context";
      assert outstanding_count() < CREDIT_COUNT "more requests outstanding than credits";
      assert queued_count() < TOP_DEPTH "request passed to a full top";
      outstanding[context] := true;
      queued[context] := true;
      request_number[context] := request.number;
      next_expected := (next_expected + 1) % SEQ_COUNT;
    endif;
  else
    distance_back := seq_distance(head_seq(), request.first);
    if distance_back >= 1 & distance_back <= REPLAY_DEPTH then
      replay_active := true;
      replay_next := request.first;
      replay_end := head_seq();
    else
      -- a rejected request that meets a waiting error entry is merged into it
      assert REPLAY_MERGES | !error_pending "replay request taken while the error slot is full";
      error_pending := true;
      error_seq := request.first;
    endif;
  endif;
end;

-- The core side drains the request FIFO faster than the link fills it, so
-- the head leaves as soon as its consumer has room: a search of the
-- expected number needs room at the top, and every other entry is dropped or
-- taken at once. Without the merge, a replay request outside the window
-- needs the error slot.
function head_can_move(): boolean;
var request: request_t;
var distance_back: seq_t;
begin
  if request_fifo.count = 0 then return false; endif;
  request := request_fifo.items[0];
  if request.kind = SEARCH then
    return request.number % SEQ_COUNT != next_expected | queued_count() < TOP_DEPTH;
  endif;
  distance_back := seq_distance(head_seq(), request.first);
  return REPLAY_MERGES | (distance_back >= 1 & distance_back <= REPLAY_DEPTH) | !error_pending;
end;

-- host

rule "host sends a new request"
  distance(host_next_new, host_released) < CREDIT_COUNT
  & (!QUEUE_GATE | distance(host_next_new, host_taken) < QUEUE_CREDITS)
  & (!HOST_WINDOW_GATE | distance(host_next_new, host_deliver) < REPLAY_DEPTH)
  & request_link.count < LINK_DEPTH
==>
begin
  send_request(SEARCH, host_next_new, 0);
  host_next_new := (host_next_new + 1) % COUNT_MOD;
end;

-- time-out: resend from the next expected number of the last credit word.
-- The host goes back only after a credit word with taken equal to next_seq,
-- when the top holds none of the port's requests and the request FIFO
-- drains. The time-out is longer than a request spends in the link and the
-- FIFO then, which the model states as both being empty.
ruleset k: 0..CREDIT_COUNT-1 do
  rule "host resends"
    k < distance(host_next_new, host_acked) & request_link.count < LINK_DEPTH
    & (!QUEUE_GATE | distance((host_acked + k) % COUNT_MOD, host_taken) < QUEUE_CREDITS)
    & (!RESEND_WAITS | (host_taken = host_acked & request_link.count = 0 & request_fifo.count = 0))
  ==>
  begin
    send_request(SEARCH, (host_acked + k) % COUNT_MOD, 0);
  end;
end;

-- one replay request in flight, which the request FIFO keeps room for
rule "host asks for a replay"
  host_released != host_deliver & request_link.count < LINK_DEPTH & !replay_in_flight()
==>
begin
  send_request(REPLAY, 0, host_deliver % SEQ_COUNT);
end;

-- a replay request outside the window (for the next result to be released),
-- answered by an error burst or merged into one; sent while the transmit side
-- is in reset, when the error slot cannot empty, and, to keep the state count
-- within the limit, only while the host's counts are 0
rule "host sends a replay request outside the window"
  strays_left > 0 & tx_in_reset & host_next_new = 0 & host_released = 0
  & request_link.count < LINK_DEPTH
==>
begin
  send_request(REPLAY, 0, head_seq());
  strays_left := strays_left - 1;
end;

rule "host takes a burst"
  result_link.count > 0
==>
var burst: burst_t;
var step: count_t;
var ahead: count_t;
var offset: seq_t;
begin
  burst := result_link.items[0];
  pop_result_link();

  -- credit word
  step := distance(burst.released, host_released);
  assert step <= distance(host_next_new, host_released)
    "credit word releases more than the host sent";
  host_released := burst.released;

  step := seq_distance(burst.next_seq, host_acked % SEQ_COUNT);
  assert step <= distance(host_next_new, host_acked)
    "credit word next expected number outside the requests sent";
  host_acked := (host_acked + step) % COUNT_MOD;

  step := distance(burst.taken, host_taken);
  assert step <= distance(host_next_new, host_taken)
    "credit word counts more requests taken than the host sent";
  host_taken := burst.taken;

  -- results in order, copies from before a gap or a replay are discarded
  if burst.kind = RESULT_BURST then
    ahead := distance(host_next_new, host_deliver);
    offset := seq_distance(burst.seq, host_deliver % SEQ_COUNT);
    if offset < ahead then
      assert burst.data = (host_deliver + offset) % COUNT_MOD
        "result carries the data of another request";
      if offset = 0 then
        host_deliver := (host_deliver + 1) % COUNT_MOD;
      endif;
    else
      assert SEQ_COUNT - offset <= REPLAY_DEPTH
        "result for a sequence number that is not outstanding";
      assert burst.data = (host_deliver + COUNT_MOD - (SEQ_COUNT - offset)) % COUNT_MOD
        "repeated result carries the data of another request";
    endif;
  endif;
end;

-- links

rule "request burst lost"
  request_link.count > 0
==>
begin
  pop_request_link();
end;

rule "result burst lost"
  result_link.count > 0
==>
begin
  pop_result_link();
end;

rule "request reaches the request FIFO"
  request_link.count > 0 & !head_can_move()
==>
begin
  assert request_fifo.count < REQUEST_FIFO_DEPTH "request FIFO full, good burst dropped";
  request_fifo.items[request_fifo.count] := request_link.items[0];
  request_fifo.count := request_fifo.count + 1;
  pop_request_link();
end;

rule "core side takes a request"
  head_can_move()
==>
var request: request_t;
begin
  request := request_fifo.items[0];
  for i: 0..REQUEST_FIFO_DEPTH-1 do
    if i < REQUEST_FIFO_DEPTH - 1 then
      request_fifo.items[i] := request_fifo.items[i + 1];
    else
      undefine request_fifo.items[i];
    endif;
  endfor;
  request_fifo.count := request_fifo.count - 1;
  core_take(request);
end;

-- an engine may stay not ready for any time
ruleset c: context_t do
  rule "engine takes a request"
    queued[c]
  ==>
  begin
    queued[c] := false;
    taken := (taken + 1) % COUNT_MOD;
  end;
end;

ruleset c: context_t do
  rule "engine returns a result"
    outstanding[c] & !queued[c] & !result_valid[c]
  ==>
  begin
    result_valid[c] := true;
  end;
end;

rule "release"
  result_valid[head_seq() % CONTEXT_COUNT] & free_count > 0 & !tx_in_reset & !replay_active
==>
var context: context_t;
begin
  context := head_seq() % CONTEXT_COUNT;
  push_entry(RELEASED, head_seq(), request_number[context]);
  replay_buffer[head_seq() % REPLAY_DEPTH] := request_number[context];
  outstanding[context] := false;
  result_valid[context] := false;
  undefine request_number[context];
  released := (released + 1) % COUNT_MOD;
end;

rule "replay sends an entry"
  replay_active & free_count > 0 & !tx_in_reset
==>
begin
  push_entry(REPLAYED, replay_next, replay_buffer[replay_next % REPLAY_DEPTH]);
  replay_next := (replay_next + 1) % SEQ_COUNT;
  if replay_next = replay_end then
    replay_active := false;
    undefine replay_next;
    undefine replay_end;
  endif;
end;

rule "error entry sent"
  error_pending & free_count > 0 & !tx_in_reset
==>
begin
  push_entry(REJECTED, error_seq, 0);
  error_pending := false;
  undefine error_seq;
end;

-- transmit side

rule "credit word crosses"
  !tx_credit_fresh & !tx_in_reset
==>
begin
  tx_credit_fresh := true;
end;

rule "transmit side sends a burst"
  result_fifo.count > 0 & !tx_in_reset & result_link.count < LINK_DEPTH
  & (!TX_COPY_WAITS | tx_credit_fresh)
==>
var entry: entry_t;
begin
  entry := result_fifo.items[0];
  pop_result_fifo();
  if entry.kind = REJECTED then
    send_burst(ERROR_BURST, entry.seq, 0);
  else
    send_burst(RESULT_BURST, entry.seq, entry.data);
  endif;
  free_count := free_count + 1;
end;

rule "transmit side sends a credit burst"
  result_fifo.count = 0 & !tx_in_reset & result_link.count < LINK_DEPTH
  & (!TX_COPY_WAITS | tx_credit_fresh)
==>
begin
  send_burst(CREDIT_BURST, 0, 0);
end;

-- resets

rule "transmit reset"
  !settled & !tx_in_reset
==>
begin
  tx_in_reset := true;
  clear result_fifo;
  for i: 0..RESULT_FIFO_DEPTH-1 do undefine result_fifo.items[i]; endfor;
  free_count := RESULT_FIFO_DEPTH;
  tx_credit_fresh := false;
end;

rule "transmit reset ends"
  tx_in_reset
==>
begin
  tx_in_reset := false;
end;

rule "receive reset"
  !settled
==>
begin
  clear request_fifo;
  for i: 0..REQUEST_FIFO_DEPTH-1 do undefine request_fifo.items[i]; endfor;
end;

procedure reset_all();
begin
  host_next_new := 0;
  host_acked := 0;
  host_released := 0;
  host_deliver := 0;
  host_taken := 0;

  clear request_link;
  for i: 0..LINK_DEPTH-1 do undefine request_link.items[i]; endfor;
  clear result_link;
  for i: 0..LINK_DEPTH-1 do undefine result_link.items[i]; endfor;

  clear request_fifo;
  for i: 0..REQUEST_FIFO_DEPTH-1 do undefine request_fifo.items[i]; endfor;
  next_expected := 0;

  for c: context_t do
    queued[c] := false;
    outstanding[c] := false;
    result_valid[c] := false;
    undefine request_number[c];
  endfor;
  released := 0;
  taken := 0;
  for s: slot_t do undefine replay_buffer[s]; endfor;
  replay_active := false;
  undefine replay_next;
  undefine replay_end;
  error_pending := false;
  undefine error_seq;
  free_count := RESULT_FIFO_DEPTH;

  clear result_fifo;
  for i: 0..RESULT_FIFO_DEPTH-1 do undefine result_fifo.items[i]; endfor;
  tx_credit_fresh := true;
end;

-- the host is told of a core reset and starts again with the block
rule "core reset"
  !settled
==>
begin
  reset_all();
  tx_in_reset := false;
end;

rule "resets stop"
  !settled
==>
begin
  settled := true;
end;

startstate
begin
  reset_all();
  tx_in_reset := false;
  settled := false;
  strays_left := STRAY_REPLAYS;
end;

invariant "free count matches the result FIFO"
  tx_in_reset | free_count + result_fifo.count = RESULT_FIFO_DEPTH;

invariant "every result the host still needs is in the replay buffer"
  distance(released, host_deliver) <= REPLAY_DEPTH;

invariant "requests passed and not taken are those held at the top"
  seq_distance(next_expected, taken % SEQ_COUNT) = queued_count();

invariant "released count stays behind the host"
  distance(host_next_new, released) <= CREDIT_COUNT;

liveness "host can finish every request"
  !CHECK_LIVENESS | (host_deliver = host_next_new & host_released = host_next_new);
