class lle_ref_model;
  typedef struct {
    logic [319:0] entry;
    logic [3:0] kind;
    logic [7:0] seq;
    logic [63:0] result;
    bit ctx_dropped;
    bit burst_first;
    bit at_engine;
    int engine;
    bit taken;
    bit seen;
    realtime t_sent;
    realtime t_engine;
    realtime t_taken;
    realtime t_lane;
  } record_t;

  int port;
  record_t rec[$];
  logic [7:0] next_expected;
  longint last_engine_index[ENGINES];
  longint complete_prefix;

  // result stream on the transmit lanes
  longint fresh;
  bit replay_on;
  longint replay_cursor;
  longint replay_end;
  bit gap_allowed;
  replay_req_t pending[$];

  // credit words
  bit credit_valid;
  longint released_seen;
  logic [7:0] next_seq_seen;
  longint taken_seen;

  // requests that may have left the top's buffers: at an engine, configuration requests
  // and context drops
  longint leavable;

  // released-count samples for the rate figures
  realtime sample_time[$];
  longint sample_count[$];

  int results_seen;
  int replays_started;
  int errors_seen;
  int bursts_dropped;

  // the request fifo may drop bursts while the engines hold the top back
  bit drops_allowed;

  function new(int port_number);
    port = port_number;
    results_seen = 0;
    replays_started = 0;
    errors_seen = 0;
    bursts_dropped = 0;
    drops_allowed = 0;
    reset_epoch();
  endfunction

  function void reset_epoch();
    rec.delete();
    next_expected = 0;
    complete_prefix = 0;
    for (int e = 0; e < ENGINES; e++) last_engine_index[e] = -1;
    fresh = 0;
    replay_on = 0;
    replay_cursor = 0;
    replay_end = 0;
    gap_allowed = 0;
    pending.delete();
    credit_valid = 0;
    released_seen = 0;
    next_seq_seen = 0;
    taken_seen = 0;
    leavable = 0;
    sample_time.delete();
    sample_count.delete();
  endfunction

  function string name();
    return $sformatf("port %0d", port);
  endfunction

  // requests of one good burst, in link order
  function void accept_burst(item_t items[$], realtime t);
    bit first;
    first = 1;
    foreach (items[i]) begin
      logic [319:0] entry;
      logic [3:0] kind;
      logic [7:0] seq;
      record_t r;
      longint index;
      entry = items[i].entry;
      kind = entry[31:28];
      seq = entry[23:16];
      if (kind != TYPE_SEARCH && kind != TYPE_WRITE && kind != TYPE_READ) continue;
      if (seq != next_expected) continue;
      if (kind != TYPE_SEARCH) config_sent_cycle = core_cycle;
      next_expected++;
      index = rec.size();
      r.entry = entry;
      r.kind = kind;
      r.seq = seq;
      r.result = 0;
      r.ctx_dropped = 0;
      r.burst_first = first;
      first = 0;
      r.at_engine = 0;
      r.engine = -1;
      r.taken = 0;
      r.seen = 0;
      r.t_sent = t;
      r.t_engine = 0;
      r.t_taken = 0;
      r.t_lane = 0;
      if (index >= 128 && rec[index - 128].ctx_dropped == 0 && index - 128 >= fresh) begin
        r.ctx_dropped = 1;
        registers.ctx_errors[port]++;
        leavable++;
      end else if (kind == TYPE_SEARCH) begin
        r.result = result_hash(2'(port), entry);
      end else if (kind == TYPE_WRITE) begin
        registers.write(entry[47:32], entry[95:64]);
        r.result = completion(kind, entry[47:32], 32'd0);
        leavable++;
      end else begin
        r.result = completion(kind, entry[47:32], registers.read(entry[47:32]));
        leavable++;
      end
      rec.push_back(r);
    end
  endfunction

  // A burst that finds the request FIFO full is dropped whole, and so is every later one
  // up to the host's go-back-N. None of their requests may have reached an engine.
  function void rollback(logic [7:0] next_seq);
    longint count;
    longint first;
    count = longint'(8'(next_expected - next_seq));
    first = rec.size() - count;
    if (count == 0) return;
    if (first < fresh || first < 0) begin
      fail($sformatf("%s: next_seq %0d goes back past released results", name(), next_seq));
      return;
    end
    if (!rec[first].burst_first)
      fail($sformatf("%s: seq %0d dropped, but the burst that carried it was taken in part", name(), next_seq));
    for (longint i = first; i < rec.size(); i++) begin
      if (rec[i].at_engine || rec[i].taken)
        fail($sformatf("%s: seq %0d reached an engine, but the partition dropped its burst", name(), rec[i].seq));
      if (rec[i].kind != TYPE_SEARCH)
        fail($sformatf("%s: configuration request seq %0d in a dropped burst", name(), rec[i].seq));
      if (rec[i].ctx_dropped) begin
        registers.ctx_errors[port]--;
        leavable--;
      end
    end
    while (rec.size() > first) void'(rec.pop_back());
    if (complete_prefix > first) complete_prefix = first;
    next_expected = next_seq;
    bursts_dropped++;
  endfunction

  function void add_replay(logic [7:0] start, bit expect_error);
    replay_req_t r;
    r.start = start;
    r.expect_error = expect_error;
    pending.push_back(r);
    if (expect_error) registers.replay_errors[port]++;
  endfunction

  function longint accepted();
    return rec.size();
  endfunction

  // a request seen at an engine, giving its record index
  function longint engine_request(int engine, logic [319:0] data, realtime t);
    logic [7:0] seq;
    longint found;
    seq = data[23:16];
    found = -1;
    for (longint i = fresh; i < rec.size(); i++) begin
      if (rec[i].seq == seq && !rec[i].at_engine) begin
        found = i;
        break;
      end
    end
    if (found < 0 || rec[found].kind != TYPE_SEARCH || rec[found].ctx_dropped) begin
      fail($sformatf("%s: engine %0d got a request that was not sent or not accepted (header %08h)",
                     name(), engine, data[31:0]));
      return -1;
    end
    if (data != rec[found].entry) begin
      for (int w = 0; w < 10; w++)
        if (data[32*w +: 32] != rec[found].entry[32*w +: 32])
          $display("  word %0d: got %08h expected %08h", w, data[32*w +: 32], rec[found].entry[32*w +: 32]);
      fail($sformatf("%s: engine %0d request seq %0d differs from what the host sent", name(), engine, seq));
    end
    if (found <= last_engine_index[engine])
      fail($sformatf("%s: engine %0d got seq %0d after a later request of the same port", name(), engine, seq));
    last_engine_index[engine] = found;
    rec[found].at_engine = 1;
    leavable++;
    rec[found].engine = engine;
    rec[found].t_engine = t;
    return found;
  endfunction

  function void result_taken(longint index, logic [63:0] data, realtime t);
    if (index < 0 || index >= rec.size()) return;
    if (rec[index].taken) fail($sformatf("%s: second result taken for seq %0d", name(), rec[index].seq));
    if (data != rec[index].result) fail($sformatf("%s: engine result data for seq %0d is not the model's", name(), rec[index].seq));
    rec[index].taken = 1;
    rec[index].t_taken = t;
  endfunction

  // a result that the top must drop and count in RSP_ERR
  function void stray_result();
    registers.result_errors[port]++;
  endfunction

  function bit complete(longint index);
    if (rec[index].ctx_dropped) return 0;
    if (rec[index].kind == TYPE_SEARCH) return rec[index].taken;
    return 1;
  endfunction

  function longint releasable();
    while (complete_prefix < rec.size() && complete(complete_prefix)) complete_prefix++;
    return complete_prefix;
  endfunction

  function void check_data(longint index, logic [63:0] data, string what);
    if (data != rec[index].result)
      fail($sformatf("%s: %s result seq %0d data %016h, expected %016h", name(), what, rec[index].seq, data, rec[index].result));
  endfunction

  // results lost in a transmit reset are released but never seen fresh
  function void skip_to(longint index);
    for (longint i = fresh; i < index; i++)
      if (!complete(i)) fail($sformatf("%s: seq %0d lost in a transmit reset before it was complete", name(), rec[i].seq));
    if (index > fresh) fresh = index;
    gap_allowed = 0;
  endfunction

  // one result entry of a good result burst, in lane order
  function void lane_result(logic [7:0] seq, logic [63:0] data, realtime t);
    int first_replay;
    results_seen++;

    if (replay_on && seq == replay_cursor[7:0] && replay_cursor < replay_end) begin
      check_data(replay_cursor, data, "replayed");
      replay_cursor++;
      if (replay_cursor >= replay_end) begin
        replay_on = 0;
        if (gap_allowed) skip_to(replay_cursor);
      end
      return;
    end

    // a replay after a transmit reset runs to the first result released after it
    if (replay_on && gap_allowed) begin
      replay_on = 0;
      skip_to(replay_cursor);
    end

    first_replay = -1;
    foreach (pending[i]) if (!pending[i].expect_error) begin
      first_replay = i;
      break;
    end
    if (first_replay >= 0 && seq == pending[first_replay].start) begin
      int distance;
      longint start;
      distance = int'(8'(fresh[7:0] - seq));
      if (!(gap_allowed && distance == 0) && (distance < 1 || distance > REPLAY_WINDOW)) begin
        fail($sformatf("%s: replay from seq %0d started with next release %0d, outside the window", name(), seq, fresh[7:0]));
        return;
      end
      start = fresh - distance;
      if (start < 0 || start >= rec.size()) begin
        fail($sformatf("%s: replay from seq %0d names no released result", name(), seq));
        return;
      end
      pending.delete(first_replay);
      replays_started++;
      check_data(start, data, "replayed");
      replay_on = 1;
      replay_cursor = start + 1;
      replay_end = gap_allowed ? rec.size() : fresh;
      if (replay_cursor >= replay_end) begin
        replay_on = 0;
        if (gap_allowed) skip_to(replay_cursor);
      end
      return;
    end

    if (replay_on) begin
      fail($sformatf("%s: seq %0d during a replay, expected %0d", name(), seq, replay_cursor[7:0]));
      return;
    end

    if (gap_allowed && seq != fresh[7:0]) begin
      int distance;
      distance = int'(8'(seq - fresh[7:0]));
      if (distance > 48 || fresh + distance >= rec.size()) begin
        fail($sformatf("%s: seq %0d after a transmit reset, next fresh %0d", name(), seq, fresh[7:0]));
        return;
      end
      skip_to(fresh + distance);
    end

    if (seq != fresh[7:0] || fresh >= rec.size()) begin
      fail($sformatf("%s: unexpected result seq %0d, next fresh %0d", name(), seq, fresh[7:0]));
      return;
    end
    if (!complete(fresh))
      fail($sformatf("%s: seq %0d released before the top had its result", name(), seq));
    check_data(fresh, data, "released");
    rec[fresh].seen = 1;
    rec[fresh].t_lane = t;
    fresh++;
    gap_allowed = 0;
  endfunction

  // Rejected requests that met a waiting error entry were merged into it, and the entry
  // names the latest of them. So an error burst answers its own request and every rejected
  // one before it.
  function void lane_error(logic [7:0] start);
    int match;
    match = -1;
    foreach (pending[i]) if (pending[i].expect_error && pending[i].start == start) begin
      match = i;
      break;
    end
    if (match < 0) begin
      fail($sformatf("%s: error burst for seq %0d that no rejected replay request explains", name(), start));
      return;
    end
    for (int i = match; i >= 0; i--) if (pending[i].expect_error) pending.delete(i);
    errors_seen++;
  endfunction

  function void credit_word(logic [15:0] released, logic [7:0] next_seq, logic [7:0] taken, realtime t);
    logic [15:0] delta;
    logic [7:0] behind;
    logic [7:0] taken_delta;
    taken_delta = taken - taken_seen[7:0];
    if (credit_valid && taken_delta >= 8'h80) begin
      fail($sformatf("%s: taken count fell from %0d to %0d", name(), taken_seen[7:0], taken));
      taken_delta = 0;
    end
    taken_seen += longint'(taken_delta);
    if (taken_seen > leavable)
      fail($sformatf("%s: credit word counts %0d taken, only %0d could have left the top", name(), taken_seen, leavable));
    if (8'(next_seq - taken) >= 8'h80)
      fail($sformatf("%s: credit word taken %0d passes next_seq %0d", name(), taken, next_seq));
    if (credit_valid) begin
      delta = released - released_seen[15:0];
      if (delta >= 16'h8000) begin
        fail($sformatf("%s: released count fell from %0d to %0d", name(), released_seen[15:0], released));
        return;
      end
      if (8'(next_seq - next_seq_seen) >= 8'h80)
        fail($sformatf("%s: next_seq fell from %0d to %0d", name(), next_seq_seen, next_seq));
    end else begin
      delta = released;
    end
    credit_valid = 1;
    released_seen += longint'(delta);
    next_seq_seen = next_seq;
    if (released_seen > releasable())
      fail($sformatf("%s: credit word counts %0d released, only %0d could be", name(), released_seen, releasable()));
    if (fresh > released_seen + 48)
      fail($sformatf("%s: credit word counts %0d released, %0d already seen", name(), released_seen, fresh));
    behind = next_expected - next_seq;
    if (behind > (drops_allowed ? 8'(host_credits) : 8'd96))
      fail($sformatf("%s: credit word next_seq %0d, host sent up to %0d", name(), next_seq, next_expected));
    sample_time.push_back(t);
    sample_count.push_back(released_seen);
  endfunction

  function bit quiet();
    return fresh == rec.size() && !replay_on && pending.size() == 0 &&
           credit_valid && released_seen == rec.size() && next_seq_seen == next_expected &&
           taken_seen == rec.size();
  endfunction

  function string state();
    return $sformatf("%s: accepted %0d, seen %0d, released count %0d, taken count %0d, next_seq %0d/%0d, replay %0d, pending %0d",
                     name(), rec.size(), fresh, released_seen, taken_seen, next_seq_seen, next_expected, replay_on, pending.size());
  endfunction


  // mean delays along the request and credit loop, for the log
  function string loop_report(realtime t0, realtime t1);
    real to_engine;
    real to_result;
    real to_lane;
    real to_credit;
    int count;
    int sample;
    to_engine = 0.0;
    to_result = 0.0;
    to_lane = 0.0;
    to_credit = 0.0;
    count = 0;
    sample = 0;
    foreach (rec[k]) begin
      if (rec[k].t_sent < t0 || rec[k].t_sent >= t1 || !rec[k].seen) continue;
      while (sample < sample_count.size() && sample_count[sample] <= k) sample++;
      if (sample >= sample_count.size()) break;
      to_engine += rec[k].t_engine - rec[k].t_sent;
      to_result += rec[k].t_taken - rec[k].t_engine;
      to_lane += rec[k].t_lane - rec[k].t_taken;
      to_credit += sample_time[sample] - rec[k].t_sent;
      count++;
    end
    if (count == 0) return "no samples";
    return $sformatf("host to engine %.1f, engine %.1f, engine result to lanes %.1f, host to credit word %.1f core cycles (%0d requests)",
                     to_engine / count / core_period_ns, to_result / count / core_period_ns,
                     to_lane / count / core_period_ns, to_credit / count / core_period_ns, count);
  endfunction

  // number of requests of this port that reached an engine in a time window
  function int engine_arrivals(realtime t0, realtime t1);
    int count;
    count = 0;
    foreach (rec[i]) if (rec[i].at_engine && rec[i].t_engine >= t0 && rec[i].t_engine < t1) count++;
    return count;
  endfunction

  // release times in core cycles: earliest under the ports' evidence
  //   ready(k) = engine transfer of k + 2
  //   est(k) = max(ready(k), est(k-1) + 1, last credit sample that still counted k as unreleased - lag)
  function void release_estimate(real lag, ref real ready[$], ref real estimate[$]);
    int sample;
    real bound;
    real previous;
    ready.delete();
    estimate.delete();
    sample = 0;
    bound = -1.0e9;
    previous = -1.0e9;
    foreach (rec[k]) begin
      real r;
      real e;
      r = rec[k].kind == TYPE_SEARCH ? rec[k].t_taken / core_period_ns + 2.0 : rec[k].t_sent / core_period_ns;
      while (sample < sample_count.size() && sample_count[sample] <= k) begin
        bound = sample_time[sample] / core_period_ns - lag;
        sample++;
      end
      e = r;
      if (previous + 1.0 > e) e = previous + 1.0;
      if (bound > e) e = bound;
      ready.push_back(r);
      estimate.push_back(e);
      previous = e;
    end
  endfunction

  // smallest delay from an ideal release to the credit word that shows it
  function real release_lag();
    real ideal[$];
    real previous;
    real best;
    previous = -1.0e9;
    foreach (rec[k]) begin
      real r;
      r = rec[k].kind == TYPE_SEARCH ? rec[k].t_taken / core_period_ns + 2.0 : rec[k].t_sent / core_period_ns;
      if (previous + 1.0 > r) r = previous + 1.0;
      ideal.push_back(r);
      previous = r;
    end
    best = 1.0e9;
    foreach (sample_count[j]) begin
      if (sample_count[j] >= 1 && sample_count[j] <= ideal.size()) begin
        real lag;
        lag = sample_time[j] / core_period_ns - ideal[sample_count[j] - 1];
        if (lag < best) best = lag;
      end
    end
    return best;
  endfunction

  // releases per head-valid cycle for records whose release estimate is in [c0, c1) core cycles
  function real result_rate(real lag, real c0, real c1, output int releases, output real head_valid);
    real ready[$];
    real estimate[$];
    release_estimate(lag, ready, estimate);
    releases = 0;
    head_valid = 0.0;
    foreach (estimate[k]) begin
      if (estimate[k] >= c0 && estimate[k] < c1) begin
        real from;
        from = ready[k];
        if (k > 0 && estimate[k - 1] + 1.0 > from) from = estimate[k - 1] + 1.0;
        releases++;
        head_valid += estimate[k] - from + 1.0;
      end
    end
    return head_valid > 0.0 ? 100.0 * releases / head_valid : 0.0;
  endfunction
endclass
