-- one port's release path, one rule firing per core cycle
const
  SEQ_COUNT: 8;
  CONTEXT_COUNT: 4;
  CREDIT_COUNT: 3;
  REPLAY_DEPTH: 4;
  SKID_DEPTH: 2;
  FIFO_DEPTH: 4;
  FREED_DELAY: 3;

-- configuration: the whole path at once is too large to check in minutes,
-- so run.sh checks it in three parts by changing these values
  ENGINES_USED: 2;
  STRAY_LIMIT: 1;
  REPLAY_CHOICES: 0;
  RESET_CHOICES: 0;

-- core cycles for which the partition holds the result FIFO empty and
-- rsp_tx_ready low after it sees a transmit reset
  RESET_HOLD: 4;

-- fixes that run.sh clears, one at a time, to show their checks fail
  REPLAY_WAITS: true;
  FREED_CLEARED_AT_RESET: true;

  NO_ENGINE: 2;
  OFFER_STRAY: CONTEXT_COUNT + 1;
  OFFER_0_MAX: CONTEXT_COUNT + STRAY_LIMIT;
  OFFER_1_MAX: (ENGINES_USED - 1) * CONTEXT_COUNT;

type
  engine_t: 0..1;
  seq_t: 0..SEQ_COUNT-1;
  context_t: 0..CONTEXT_COUNT-1;
  slot_t: 0..REPLAY_DEPTH-1;

  -- data is the sequence number of the request the result belongs to
  result_t: record
    context: context_t;
    data: seq_t;
    stray: boolean;
  end;

  skid_t: record
    items: array [0..SKID_DEPTH-1] of result_t;
    count: 0..SKID_DEPTH;
  end;

  entry_kind_t: enum { RELEASED, REPLAYED, REJECTED };
  entry_t: record
    valid: boolean;
    kind: entry_kind_t;
    seq: seq_t;
    data: seq_t;
  end;

  fifo_t: record
    items: array [0..FIFO_DEPTH-1] of entry_t;
    count: 0..FIFO_DEPTH;
  end;

  replay_state_t: enum { IDLE, SEND };

var
  -- engines
  pending: array [engine_t] of array [context_t] of boolean;
  offer_valid: array [engine_t] of boolean;
  offer: array [engine_t] of result_t;
  rsp_ready: array [engine_t] of boolean;
  strays_left: 0..1;
  stray_context: array [context_t] of boolean;

  -- result route and merge
  skid: array [engine_t] of skid_t;
  merge_turn: engine_t;

  -- reorder buffer
  outstanding: array [context_t] of boolean;
  result_valid: array [context_t] of boolean;
  result_data: array [context_t] of seq_t;
  head: seq_t;
  dispatch_next: seq_t;

  -- release, replay and the count of free FIFO entries
  replay_buffer: array [slot_t] of seq_t;
  replay_state: replay_state_t;
  replay_next: seq_t;
  replay_end: seq_t;
  error_pending: boolean;
  error_seq: seq_t;
  free_count: 0..FIFO_DEPTH;
  read_register: entry_t;
  top_out: entry_t;
  top_ready: boolean;
  top_freed: 0..1;

  -- partition
  port_in: entry_t;
  fifo: fifo_t;
  freed_crossing: array [0..FREED_DELAY-1] of 0..1;
  rsp_freed: 0..1;
  ready_register: boolean;
  reset_left: 0..RESET_HOLD;

  -- checker
  history: 0..REPLAY_DEPTH;
  expect_seq: seq_t;
  settled: boolean;

function seq_of(context: context_t): seq_t;
begin
  return (head + (context + CONTEXT_COUNT - head % CONTEXT_COUNT) % CONTEXT_COUNT) % SEQ_COUNT;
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

function offer_slot_free(e: engine_t): boolean;
begin
  return !offer_valid[e] | rsp_ready[e];
end;

-- a second result for the context released last
function stray_target(): context_t;
begin
  return (head + CONTEXT_COUNT - 1) % CONTEXT_COUNT;
end;

function offer_allowed(e: engine_t; choice: 0..OFFER_STRAY): boolean;
begin
  if choice = 0 then
    return true;
  elsif choice <= CONTEXT_COUNT then
    return offer_slot_free(e) & pending[e][choice - 1];
  else
    return e = 0 & strays_left > 0 & offer_slot_free(e)
         & !outstanding[stray_target()]
         & stray_target() != dispatch_next % CONTEXT_COUNT;
  endif;
end;

function write_side_used(): 0..FIFO_DEPTH + FREED_DELAY;
var total: 0..FIFO_DEPTH + FREED_DELAY;
begin
  total := fifo.count;
  for i: 0..FREED_DELAY-1 do total := total + freed_crossing[i]; endfor;
  return total;
end;

-- a replay request is tried at the edges of the window: at the head, the
-- newest and the oldest released result, and one beyond
function replay_distance(choice: 0..4): 0..REPLAY_DEPTH + 1;
begin
  switch choice
    case 1: return 0;
    case 2: return 1;
    case 3: return REPLAY_DEPTH;
  else
    return REPLAY_DEPTH + 1;
  endswitch;
end;

function in_window(choice: 0..4): boolean;
begin
  return choice != 0
       & replay_distance(choice) >= 1 & replay_distance(choice) <= REPLAY_DEPTH;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.kind;
  undefine entry.seq;
  undefine entry.data;
end;

-- only released entries keep their number and data past the read
-- register; replayed and error entries are checked where they are made
procedure set_entry(var entry: entry_t; kind: entry_kind_t; seq: seq_t; data: seq_t);
begin
  entry.valid := true;
  entry.kind := kind;
  if kind = RELEASED then
    entry.seq := seq;
    entry.data := data;
  else
    undefine entry.seq;
    undefine entry.data;
  endif;
end;

procedure pop_skid(e: engine_t);
begin
  for i: 0..SKID_DEPTH-1 do
    if i < SKID_DEPTH - 1 then
      skid[e].items[i] := skid[e].items[i + 1];
    else
      undefine skid[e].items[i];
    endif;
  endfor;
  skid[e].count := skid[e].count - 1;
end;

procedure pop_fifo();
begin
  for i: 0..FIFO_DEPTH-1 do
    if i < FIFO_DEPTH - 1 then
      fifo.items[i] := fifo.items[i + 1];
    else
      clear_entry(fifo.items[i]);
    endif;
  endfor;
  fifo.count := fifo.count - 1;
end;

procedure empty_fifo();
begin
  for i: 0..FIFO_DEPTH-1 do clear_entry(fifo.items[i]); endfor;
  fifo.count := 0;
end;

procedure take_offer(e: engine_t; choice: 0..OFFER_STRAY);
var context: context_t;
begin
  if choice >= 1 & choice <= CONTEXT_COUNT then
    pending[e][choice - 1] := false;
    offer[e].context := choice - 1;
    offer[e].data := seq_of(choice - 1);
    offer[e].stray := false;
    offer_valid[e] := true;
  elsif choice = OFFER_STRAY then
    context := stray_target();
    strays_left := strays_left - 1;
    stray_context[context] := true;
    offer[e].context := context;
    offer[e].data := (seq_of(context) + CONTEXT_COUNT) % SEQ_COUNT;
    offer[e].stray := true;
    offer_valid[e] := true;
  endif;
end;

-- choices of the cycle, zero for none: dispatch to engine k - 1, offer of
-- context k - 1 or of a stray, replay request at one of four distances
ruleset dispatch: 0..ENGINES_USED;
        offer_0: 0..OFFER_0_MAX;
        offer_1: 0..OFFER_1_MAX;
        replay_back: 0..REPLAY_CHOICES;
        tx_read: boolean;
        reset_choice: 0..RESET_CHOICES do
rule "core cycle"
  (dispatch = 0
   | (outstanding_count() < CREDIT_COUNT
      & !stray_context[dispatch_next % CONTEXT_COUNT]))
  & offer_allowed(0, offer_0) & offer_allowed(1, offer_1)
  & (replay_back = 0
     | (in_window(replay_back) & replay_distance(replay_back) <= history)
     | (!in_window(replay_back) & !error_pending))
  & (!tx_read | (fifo.count > 0 & reset_left = 0))
  & (reset_choice = 0 | (!settled & reset_left = 0))
==>
var transfer: array [engine_t] of boolean;
var picked: 0..NO_ENGINE;
var merged: result_t;
var context: context_t;
var issue: entry_t;
var request_seq: seq_t;
var head_at_start: seq_t;
var sent: 0..1;
var entry: entry_t;
var tx_reset: boolean;
begin
  tx_reset := reset_choice = 1;
  head_at_start := head;

  -- engine interface
  for e: engine_t do
    transfer[e] := offer_valid[e] & rsp_ready[e];
  endfor;

  -- merge, one skid head a cycle in round-robin order
  picked := NO_ENGINE;
  if skid[merge_turn].count > 0 then
    picked := merge_turn;
  elsif skid[1 - merge_turn].count > 0 then
    picked := 1 - merge_turn;
  endif;
  if picked != NO_ENGINE then
    merged := skid[picked].items[0];
    pop_skid(picked);
    merge_turn := 1 - picked;
  endif;

  for e: engine_t do
    if transfer[e] then
      assert skid[e].count < SKID_DEPTH "engine result buffer overflow";
      skid[e].items[skid[e].count] := offer[e];
      skid[e].count := skid[e].count + 1;
      offer_valid[e] := false;
      undefine offer[e];
    endif;
    rsp_ready[e] := skid[e].count < SKID_DEPTH;
  endfor;

  -- one entry a cycle into the read register: error, replay, then release
  clear_entry(issue);
  if top_ready & free_count > 0 then
    if error_pending then
      set_entry(issue, REJECTED, error_seq, 0);
      error_pending := false;
      undefine error_seq;
    elsif replay_state = SEND then
      assert replay_buffer[replay_next % REPLAY_DEPTH] = replay_next
        "replayed entry carries the data of another request";
      set_entry(issue, REPLAYED, replay_next, replay_buffer[replay_next % REPLAY_DEPTH]);
      replay_next := (replay_next + 1) % SEQ_COUNT;
      if replay_next = replay_end then
        replay_state := IDLE;
        undefine replay_next;
        undefine replay_end;
      endif;
    elsif result_valid[head % CONTEXT_COUNT] & !in_window(replay_back) then
      context := head % CONTEXT_COUNT;
      assert result_data[context] = head "released result belongs to another request";
      set_entry(issue, RELEASED, head, result_data[context]);
      outstanding[context] := false;
      result_valid[context] := false;
      undefine result_data[context];
      head := (head + 1) % SEQ_COUNT;
      if history < REPLAY_DEPTH then history := history + 1; endif;
    endif;
  endif;

  -- replay request, checked against the head at the start of the cycle
  if replay_back != 0 then
    request_seq := (head_at_start + SEQ_COUNT - replay_distance(replay_back)) % SEQ_COUNT;
    if in_window(replay_back) then
      replay_state := SEND;
      replay_next := request_seq;
      replay_end := head_at_start;
      if !REPLAY_WAITS & top_ready & free_count > 0 & !issue.valid then
        set_entry(issue, REPLAYED, replay_next, replay_buffer[replay_next % REPLAY_DEPTH]);
        assert replay_buffer[replay_next % REPLAY_DEPTH] = replay_next
          "replayed entry carries the data of another request";
        replay_next := (replay_next + 1) % SEQ_COUNT;
        if replay_next = replay_end then
          replay_state := IDLE;
          undefine replay_next;
          undefine replay_end;
        endif;
      endif;
    else
      error_pending := true;
      error_seq := request_seq;
    endif;
  endif;

  -- merged result into the reorder buffer, after this cycle's release has
  -- read the flags from the start of the cycle
  if picked != NO_ENGINE then
    if outstanding[merged.context] & !result_valid[merged.context] then
      result_valid[merged.context] := true;
      result_data[merged.context] := merged.data;
    else
      assert merged.stray "result of an outstanding request dropped";
    endif;
    stray_context[merged.context] := false;
  endif;

  -- replay buffer written from the read register
  if read_register.valid & read_register.kind = RELEASED then
    replay_buffer[read_register.seq % REPLAY_DEPTH] := read_register.data;
  endif;

  -- partition: FIFO write from the input register, transmit side read
  if port_in.valid & reset_left = 0 & !tx_reset then
    assert write_side_used() < FIFO_DEPTH "result FIFO overflow";
    fifo.items[fifo.count] := port_in;
    fifo.count := fifo.count + 1;
  endif;

  if tx_read then
    entry := fifo.items[0];
    pop_fifo();
    if entry.kind = RELEASED then
      assert entry.seq = expect_seq "released entry out of order";
      expect_seq := (entry.seq + 1) % SEQ_COUNT;
    endif;
  endif;

  -- freed entries: read pointer crossing, partition output register, top
  -- input register, count
  sent := 0;
  if issue.valid then sent := 1; endif;
  if !top_ready then
    free_count := FIFO_DEPTH;
  else
    free_count := free_count - sent + top_freed;
  endif;
  top_freed := rsp_freed;
  rsp_freed := freed_crossing[FREED_DELAY - 1];
  for i := FREED_DELAY - 1 to 1 by -1 do
    freed_crossing[i] := freed_crossing[i - 1];
  endfor;
  freed_crossing[0] := 0;
  if tx_read then freed_crossing[0] := 1; endif;

  -- boundary registers
  port_in := top_out;
  top_out := read_register;
  undefine top_out.data;
  read_register := issue;

  -- transmit reset as the core side sees it; results released before the
  -- top saw it are lost, so the checker expects the head next
  if !top_ready & ready_register then
    expect_seq := head;
  endif;
  top_ready := ready_register;
  if tx_reset then
    reset_left := RESET_HOLD;
  elsif reset_left > 0 then
    reset_left := reset_left - 1;
  endif;
  ready_register := reset_left = 0;
  if reset_left > 0 then
    empty_fifo();
    if FREED_CLEARED_AT_RESET then
      for i: 0..FREED_DELAY-1 do freed_crossing[i] := 0; endfor;
      rsp_freed := 0;
    endif;
  endif;

  -- dispatch and engine offers for the next cycle
  if dispatch != 0 then
    context := dispatch_next % CONTEXT_COUNT;
    assert !outstanding[context] "two outstanding requests share a context";
    outstanding[context] := true;
    pending[dispatch - 1][context] := true;
    dispatch_next := (dispatch_next + 1) % SEQ_COUNT;
  endif;
  take_offer(0, offer_0);
  take_offer(1, offer_1);
end;
end;

rule "resets stop"
  RESET_CHOICES > 0 & !settled
==>
begin
  settled := true;
end;

startstate
begin
  for e: engine_t do
    for c: context_t do pending[e][c] := false; endfor;
    offer_valid[e] := false;
    undefine offer[e];
    rsp_ready[e] := true;
    clear skid[e];
    for i: 0..SKID_DEPTH-1 do undefine skid[e].items[i]; endfor;
  endfor;
  strays_left := STRAY_LIMIT;
  merge_turn := 0;

  for c: context_t do
    stray_context[c] := false;
    outstanding[c] := false;
    result_valid[c] := false;
    undefine result_data[c];
  endfor;
  head := 0;
  dispatch_next := 0;

  for s: slot_t do undefine replay_buffer[s]; endfor;
  replay_state := IDLE;
  undefine replay_next;
  undefine replay_end;
  error_pending := false;
  undefine error_seq;
  free_count := FIFO_DEPTH;
  clear_entry(read_register);
  clear_entry(top_out);
  top_ready := true;
  top_freed := 0;

  clear_entry(port_in);
  empty_fifo();
  for i: 0..FREED_DELAY-1 do freed_crossing[i] := 0; endfor;
  rsp_freed := 0;
  ready_register := true;
  reset_left := 0;

  history := 0;
  expect_seq := 0;
  settled := false;
end;

invariant "free count covers the FIFO"
  !top_ready | reset_left > 0 | !ready_register
  | free_count + top_freed + rsp_freed + write_side_used()
    + (read_register.valid ? 1 : 0) + (top_out.valid ? 1 : 0) + (port_in.valid ? 1 : 0)
    = FIFO_DEPTH;
