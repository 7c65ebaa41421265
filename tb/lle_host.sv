module lle_host #(
  parameter int PORT = 0
) (
  input  logic rx_clk_full,
  input  logic rx_clk_half,
  input  logic rx_half_rate,
  input  logic rx_rst_n,
  input  logic tx_clk_full,
  input  logic tx_clk_half,
  input  logic tx_half_rate,
  input  logic tx_rst_n,
  input  logic core_rst_n,
  output logic [255:0] rx_beat,
  input  logic [127:0] tx_beat
);
  timeunit 1ns;
  timeprecision 1ps;
  import lle_tb_pkg::*;

  wire rx_clk = rx_half_rate ? rx_clk_half : rx_clk_full;
  wire tx_clk = tx_half_rate ? tx_clk_half : tx_clk_full;

  lle_rng rng;
  int skew[8];
  logic [31:0] delay_line[8][4];

  // request side
  logic [255:0] beat_queue[$];
  int since_align = 0;
  int force_align = 0;
  int idle_before_align = 0;
  int lead_left = 0;
  int lead_idle = 0;
  int release_left = 0;
  int gap_left = 0;
  int long_inside_count = 0;
  logic [319:0] history[256];
  realtime sent_time[256];
  logic [319:0] staged;
  bit staged_valid = 0;
  realtime ack_time = 0;
  realtime link_up_time = 0;
  bit rx_was_reset = 0;
  realtime rx_release_time = 0;
  bit align_since_reset = 1;
  logic [7:0] poison_seq = 0;

  // result side
  logic [127:0] burst[$];
  realtime burst_time[$];
  int decode_state = 0;
  int data_left = 0;
  int result_count = 0;
  int since_tx_align = 0;
  int since_start = 0;
  int aligns_after_reset = 0;
  bit tx_started = 0;
  bit resync = 1;
  int tx_reset_beats = 0;
  bit tx_was_released = 0;
  bit await_align = 0;
  int await_beats = 0;
  logic [127:0] held_beat = '0;
  realtime core_reset_time = 0;
  bit core_in_reset = 1;
  bit core_fell = 0;
  bit core_wait = 0;
  realtime core_fall_time = 0;
  realtime tx_load_time = 0;
  int core_grace = 0;
  realtime rx_reset_time = 0;
  longint replay_target = 0;
  longint progress_mark = 0;
  realtime progress_time = 0;

  function automatic realtime rx_period();
    return rx_half_rate ? 2.0 * core_period_ns : core_period_ns;
  endfunction

  function automatic logic [255:0] idle_beat();
    return {8{IDLE_WORD}};
  endfunction

  function automatic logic [255:0] align_beat();
    return {8{ALIGN_WORD}};
  endfunction

  // beats that the receiver must take as idle
  function automatic logic [255:0] junk_beat();
    logic [255:0] beat;
    for (int lane = 0; lane < 8; lane++) beat[32*lane +: 32] = rng.payload();
    if (rng.chance(50)) begin
      beat = '0;
      beat[31:0] = {START_BYTE, 16'h0000, 4'h0, rng.chance(50) ? 4'h0 : 4'(rng.range(9, 15))};
    end else if (beat[31:24] == START_BYTE) begin
      beat[31:24] = 8'h5C;
    end
    return beat;
  endfunction

  function automatic logic [319:0] make_request();
    logic [319:0] entry;
    int length;
    logic [3:0] kind;
    lle_port_ctl control;
    control = host[PORT];
    entry = '0;
    if (control.config_queue.size() > 0 && (!searches_allowed() || rng.chance(control.config_percent))) begin
      config_op_t op;
      op = control.config_queue.pop_front();
      length = op.length;
      entry[31:0] = header(op.kind, length, 8'(control.new_count), rng.word() >> 16);
      entry[63:32] = {16'h0000, op.address};
      entry[95:64] = op.kind == TYPE_WRITE ? op.data : rng.payload();
      for (int k = 2; k < length; k++) entry[32*k+32 +: 32] = rng.payload();
      return entry;
    end
    if (control.length_script.size() > 0) length = control.length_script.pop_front();
    else length = rng.range(control.length_min, control.length_max);
    kind = TYPE_SEARCH;
    entry[31:0] = header(kind, length, 8'(control.new_count), rng.word() >> 16);
    for (int k = 0; k < length; k++) entry[32*k+32 +: 32] = rng.payload();
    return entry;
  endfunction

  function automatic bit searches_allowed();
    lle_port_ctl control;
    control = host[PORT];
    return control.traffic_on && (control.max_new < 0 || control.new_count < control.max_new);
  endfunction

  // credits, and the send window behind the oldest result not yet received
  function automatic bit may_send_new();
    lle_port_ctl control;
    control = host[PORT];
    if (!control.ignore_credits && control.outstanding() >= host_credits) return 0;
    if (!control.ignore_credits && control.new_count - control.delivered >= REPLAY_WINDOW) return 0;
    return control.config_queue.size() > 0 || searches_allowed();
  endfunction

  // a burst that ends before its planned length for want of a credit or of window
  function automatic void count_limit();
    lle_port_ctl control;
    control = host[PORT];
    if (control.ignore_credits || !(control.config_queue.size() > 0 || searches_allowed())) return;
    if (control.outstanding() >= host_credits) control.credit_limited++;
    else if (control.new_count - control.delivered >= REPLAY_WINDOW) control.window_limited++;
  endfunction

  // the queue window: a request of types 1 to 3, sent first or again, only within
  // queue_credits of the latest taken count, also for a host that breaks the context rule
  function automatic bit queue_open();
    lle_port_ctl control;
    control = host[PORT];
    return 8'(control.send_count[7:0] - control.taken) < 9'(queue_credits);
  endfunction

  // go-back-N from the credit word's next_seq once it has stopped moving, and only once the
  // top holds none of the port's requests (taken equals next_seq)
  function automatic void check_rewind();
    lle_port_ctl control;
    longint acked;
    realtime limit;
    control = host[PORT];
    acked = control.new_count - longint'(8'(control.new_count[7:0] - control.next_seq));
    if (acked >= control.send_count) return;
    if (control.taken != control.next_seq) return;
    limit = control.ack_timeout * rx_period();
    if ($realtime - ack_time < limit) return;
    if (control.credit_time - sent_time[acked[7:0]] < limit) return;
    if (control.next_seq != model[PORT].next_expected) begin
      if (model[PORT].drops_allowed) model[PORT].rollback(control.next_seq);
      else fail($sformatf("port %0d: go-back-N from next_seq %0d, the model expects %0d", PORT, control.next_seq, model[PORT].next_expected));
    end
    note($sformatf("port %0d: go-back-N from seq %0d (sent up to %0d)", PORT, control.next_seq, control.send_count[7:0] - 8'd1));
    control.send_count = acked;
    control.rewinds++;
  endfunction

  // one burst: packing, framing and crc, queued as beats
  function automatic bit build_burst(bit poison);
    lle_port_ctl control;
    logic [31:0] words[64];
    bit fixed_word[64];
    item_t items[$];
    int cursor;
    int max_beats;
    int beats;
    int requests;
    int last_start;
    corrupt_t corrupt;
    logic [255:0] start_beat;
    logic [255:0] data_beats[$];
    logic [23:0] crc;
    bit good;
    int declared;
    int key_first[$];
    int key_length[$];
    replay_req_t placed_replays[$];
    control = host[PORT];

    for (int w = 0; w < 64; w++) begin
      words[w] = control.junk_padding ? rng.payload() : 32'd0;
      fixed_word[w] = 0;
    end
    cursor = 0;
    requests = 0;
    last_start = -1;
    max_beats = rng.range(control.burst_beats_min, control.burst_beats_max);

    // replay requests first
    while (!poison && control.replay_queue.size() > 0 && cursor + 6 <= 8 * max_beats) begin
      replay_req_t replay;
      item_t item;
      replay = control.replay_queue.pop_front();
      placed_replays.push_back(replay);
      item.entry = '0;
      item.length = control.junk_padding ? rng.range(2, 5) : 2;
      item.entry[31:0] = header(TYPE_REPLAY, item.length, replay.start, rng.word() >> 16);
      for (int k = 1; k <= item.length; k++) item.entry[32*k +: 32] = rng.payload();
      for (int k = 0; k <= item.length; k++) begin
        words[cursor + k] = item.entry[32*k +: 32];
        fixed_word[cursor + k] = 1;
      end
      items.push_back(item);
      last_start = cursor;
      cursor = (cursor / 8 == (cursor + item.length) / 8) ? (cursor / 8 + 1) * 8 : cursor + item.length + 1;
    end

    forever begin
      logic [319:0] entry;
      int length;
      int first;
      int last;
      bit is_new;
      bit is_staged;
      item_t item;
      if (!poison && control.pad_percent > 0 && cursor < 8 * max_beats && rng.chance(control.pad_percent)) begin
        words[cursor] = {TYPE_PAD, 28'(rng.word())};
        fixed_word[cursor] = 1;
        cursor = (cursor / 8 + 1) * 8;
      end
      is_new = 0;
      is_staged = 0;
      if (!poison && (control.send_count < control.new_count || staged_valid || may_send_new()) && !queue_open()) begin
        control.queue_limited++;
        break;
      end
      if (poison) begin
        if (requests >= 4) break;
        entry = '0;
        length = rng.range(2, 9);
        entry[31:0] = header(TYPE_SEARCH, length, poison_seq + 8'(requests), 16'hDEAD);
        for (int k = 0; k < length; k++) entry[32*k+32 +: 32] = rng.payload();
      end else if (control.send_count < control.new_count) begin
        entry = history[control.send_count[7:0]];
      end else if (staged_valid) begin
        entry = staged;
        is_staged = 1;
        is_new = 1;
      end else if (may_send_new()) begin
        entry = make_request();
        is_new = 1;
      end else begin
        count_limit();
        break;
      end
      length = int'(entry[27:24]);
      first = cursor;
      last = cursor + length;
      if (last / 8 >= max_beats) begin
        if (is_new && !is_staged) begin
          staged = entry;
          staged_valid = 1;
        end
        break;
      end
      for (int k = 0; k <= length; k++) begin
        words[first + k] = entry[32*k +: 32];
        fixed_word[first + k] = 1;
      end
      item.entry = entry;
      item.length = length;
      items.push_back(item);
      key_first.push_back(first + 1);
      key_length.push_back(length);
      requests++;
      last_start = first;
      cursor = (first / 8 == last / 8) ? (last / 8 + 1) * 8 : last + 1;
      if (!poison) begin
        if (is_new) begin
          history[control.new_count[7:0]] = entry;
          control.new_count++;
          if (is_staged) staged_valid = 0;
        end
        sent_time[control.send_count[7:0]] = $realtime;
        control.send_count++;
      end
    end

    if (items.size() == 0) return 0;

    beats = (cursor + 7) / 8;
    if (cursor % 8 != 0) begin
      words[cursor] = control.junk_padding ? {TYPE_PAD, 28'(rng.word())} : 32'd0;
      fixed_word[cursor] = 1;
    end
    if (!control.junk_padding)
      for (int w = 0; w < 64; w++) if (!fixed_word[w]) words[w] = 32'd0;

    corrupt = CORRUPT_NONE;
    if (!poison && control.corrupt_queue.size() > 0) corrupt = control.corrupt_queue.pop_front();

    // request-level faults
    case (corrupt)
      CORRUPT_RESERVED_TYPE: words[last_start][31:28] = 4'(rng.range(5, 15));
      CORRUPT_SHORT_LENGTH: words[last_start][27:24] = 4'(rng.range(0, 1));
      CORRUPT_LONG_LENGTH: words[last_start][27:24] = 4'(rng.range(10, 15));
      CORRUPT_LONG_INSIDE: begin
        // A length of 10 to 15 on a request that then still ends inside the burst, with
        // padding after it, so that only the length check can drop the burst. Each lane
        // decodes its own header, so the long header takes lanes 3, 4 and 0 in turn: two
        // requests of 9 and lane + 5 words put it on that lane of data beat 2.
        int lane;
        int header_at;
        logic [31:0] first_header;
        lane = long_inside_count % 3 == 2 ? 0 : 3 + long_inside_count % 3;
        long_inside_count++;
        if (placed_replays.size() == 0 && key_first.size() > 0 && beats >= 2) begin
          first_header = {TYPE_SEARCH, words[key_first[0] - 1][27:0]};
          header_at = 0;
          if (beats >= 4 && lane != 0) begin
            words[0] = {first_header[31:28], 4'd9, first_header[23:0]};
            words[10] = {first_header[31:28], 4'(lane + 5), first_header[23:0] + 24'h010000};
            header_at = 16 + lane;
          end
          words[header_at] = {first_header[31:28], 4'(rng.range(10, 15 - header_at % 8)),
                              first_header[23:0] + (header_at == 0 ? 24'h0 : 24'h020000)};
          for (int w = header_at + int'(words[header_at][27:24]) + 1; w < 8 * beats; w++) words[w] = 32'd0;
        end else begin
          words[last_start][27:24] = 4'(rng.range(10, 15));
        end
      end
      CORRUPT_OVERRUN: begin
        if (8 * beats - last_start < 10) begin
          words[last_start][27:24] = 4'd9;
          if (last_start >= 8 * (beats - 1)) control.overruns_crossing++;
        end else begin
          beats--;
        end
      end
      default: ;
    endcase

    declared = beats;
    if (corrupt == CORRUPT_END_EARLY) declared = beats < 8 ? beats + 1 : beats - 1;
    if (corrupt == CORRUPT_LONG_START) declared = rng.range(9, 15);
    if ((corrupt == CORRUPT_KEY_FIRST || corrupt == CORRUPT_KEY_LAST || corrupt == CORRUPT_CRC_WORD) && !control.crc_check)
      fail($sformatf("port %0d: a bad key or crc bit is sent while crc_check is 0", PORT));
    if (control.pack_watch && corrupt == CORRUPT_NONE) begin
      control.pack_beats.push_back(beats);
      control.pack_requests.push_back(requests);
    end

    start_beat = '0;
    start_beat[31:0] = {START_BYTE, 16'h0000, 4'h0, 4'(declared)};
    crc = crc_beat(CRC_INIT, start_beat, 256);
    for (int b = 0; b < beats; b++) begin
      logic [255:0] beat;
      for (int lane = 0; lane < 8; lane++) beat[32*lane +: 32] = words[8*b + lane];
      data_beats.push_back(beat);
      crc = crc_beat(crc, beat, 256);
    end

    // A start word with N above 8 is followed by N data beats and a matching crc, so the
    // burst would pass if such a start word were taken.
    if (corrupt == CORRUPT_LONG_START) begin
      for (int b = beats; b < declared; b++) begin
        data_beats.push_back('0);
        crc = crc_beat(crc, 256'd0, 256);
      end
    end

    // one key bit of the first or last request, after the crc was taken over the burst
    if ((corrupt == CORRUPT_KEY_FIRST || corrupt == CORRUPT_KEY_LAST) && key_first.size() > 0) begin
      int index;
      int word;
      int bit_index;
      index = corrupt == CORRUPT_KEY_FIRST ? 0 : key_first.size() - 1;
      word = key_first[index] + rng.range(0, key_length[index] - 1);
      bit_index = rng.range(0, 31);
      data_beats[word / 8][32 * (word % 8) + bit_index] ^= 1'b1;
      if (data_beats[word / 8][32 * (word % 8) +: 32] == ALIGN_WORD) data_beats[word / 8][32 * (word % 8)] ^= 1'b1;
      note($sformatf("port %0d: key word %0d of request %0d of %0d, bit %0d flipped", PORT, word, index, requests, bit_index));
    end

    beat_queue.push_back(start_beat);
    if (corrupt == CORRUPT_PARTIAL_ALIGN) begin
      logic [255:0] broken;
      logic [7:0] lanes;
      broken = data_beats[0];
      lanes = 8'(rng.range(1, 254));
      for (int lane = 0; lane < 8; lane++) if (lanes[lane]) broken[32*lane +: 32] = ALIGN_WORD;
      beat_queue.push_back(broken);
      idle_before_align = 4;
      force_align = 8;
    end else begin
      logic [255:0] end_beat;
      foreach (data_beats[b]) beat_queue.push_back(data_beats[b]);
      end_beat = '0;
      end_beat[31:0] = {END_BYTE, crc};
      if (corrupt == CORRUPT_CRC) end_beat[0] = ~end_beat[0];
      if (corrupt == CORRUPT_CRC_WORD) begin
        int bit_index;
        bit_index = rng.range(0, 23);
        end_beat[bit_index] = ~end_beat[bit_index];
      end
      if (corrupt == CORRUPT_END_BYTE) end_beat[31:24] = 8'hFC;
      beat_queue.push_back(end_beat);
      if (corrupt == CORRUPT_END_EARLY) beat_queue.push_back(idle_beat());
    end

    if (show_bursts) begin
      $display("BURST port %0d declared %0d corrupt %0d", PORT, declared, int'(corrupt));
      foreach (data_beats[b]) $display("BEAT %064h", data_beats[b]);
      foreach (items[i]) $display("ITEM %080h", items[i].entry);
    end

    if (poison) return 1;

    good = (corrupt == CORRUPT_NONE || (corrupt == CORRUPT_CRC && !control.crc_check)) && !control.link_lost;
    if (corrupt != CORRUPT_NONE)
      note($sformatf("port %0d: burst of %0d requests in %0d beats with fault %s, taken %0d", PORT, items.size(),
                     data_beats.size(), corrupt.name(), good));
    if (good) begin
      model[PORT].accept_burst(items, $realtime);
      foreach (placed_replays[i]) model[PORT].add_replay(placed_replays[i].start, placed_replays[i].expect_error);
    end
    return 1;
  endfunction

  function automatic void plan_beats();
    lle_port_ctl control;
    control = host[PORT];
    if (control.align_across_reset) begin
      beat_queue.push_back(align_beat());
      return;
    end
    if (!rx_rst_n) begin
      // a poisoned burst without room for its first request queues no beat
      if (!(control.poison && rng.chance(60) && build_burst(1))) beat_queue.push_back(idle_beat());
      return;
    end
    if (control.realign) begin
      control.realign = 0;
      force_align = 8;
    end
    if (release_left > 0) begin
      release_left--;
      beat_queue.push_back(align_beat());
      return;
    end
    if (idle_before_align > 0) begin
      idle_before_align--;
      beat_queue.push_back(idle_beat());
      return;
    end
    if (lead_left > 0) begin
      lead_left--;
      beat_queue.push_back(align_beat());
      return;
    end
    if (lead_idle > 0) begin
      lead_idle--;
      beat_queue.push_back(idle_beat());
      return;
    end
    if (force_align > 0) begin
      beat_queue.push_back(align_beat());
      force_align--;
      if (force_align == 0) link_up_time = $realtime;
      return;
    end
    if (since_align + (control.corrupt_queue.size() > 0 && control.corrupt_queue[0] == CORRUPT_LONG_START ? 18 : 11)
        >= control.align_limit) begin
      beat_queue.push_back(align_beat());
      return;
    end
    // a partial beat right after an alignment beat would only lengthen its run on some lanes
    if (control.partial_lanes != 0) begin
      logic [255:0] beat;
      beat = idle_beat();
      if (since_align >= 8) begin
        for (int lane = 0; lane < 8; lane++) if (control.partial_lanes[lane]) beat[32*lane +: 32] = ALIGN_WORD;
        control.partial_lanes = 0;
        idle_before_align = control.idle_after_partial;
        force_align = control.align_beats;
      end
      beat_queue.push_back(beat);
      return;
    end
    if (control.switching) begin
      beat_queue.push_back(idle_beat());
      return;
    end
    if (control.poison || !core_rst_n || core_wait) begin
      if (!(control.poison && rng.chance(60) && build_burst(1))) beat_queue.push_back(idle_beat());
      return;
    end
    if (gap_left > 0) begin
      gap_left--;
      beat_queue.push_back(idle_beat());
      return;
    end
    if (control.junk_beat_percent > 0 && rng.chance(control.junk_beat_percent)) begin
      beat_queue.push_back(junk_beat());
      return;
    end
    check_rewind();
    if (build_burst(0)) begin
      if (control.gap_beats_max > 0) gap_left = rng.range(0, control.gap_beats_max);
      return;
    end
    beat_queue.push_back(idle_beat());
  endfunction

  // request lanes
  always @(negedge rx_clk) begin
    lle_port_ctl control;
    logic [255:0] beat;
    control = host[PORT];
    if (rng == null) begin
      rng = new(run_seed * 8 + 64'(PORT) + 101);
      for (int lane = 0; lane < 8; lane++) skew[lane] = rng.range(0, DESKEW_DEPTH - 1);
      note($sformatf("port %0d: lane skew %0d %0d %0d %0d %0d %0d %0d %0d", PORT,
                     skew[0], skew[1], skew[2], skew[3], skew[4], skew[5], skew[6], skew[7]));
    end
    if (!rx_rst_n) begin
      idle_before_align = control.idle_after_reset;
      force_align = control.align_beats;
      lead_left = control.lead_align;
      lead_idle = control.lead_align > 0 ? DESKEW_DEPTH - 1 - control.lead_align : 0;
      release_left = control.align_across_reset ? control.release_align : 0;
      if (!rx_was_reset) rx_reset_time = $realtime;
      rx_was_reset = 1;
      align_since_reset = 0;
      if (control.skew_change) begin
        skew = control.lane_skew;
        control.skew_change = 0;
        note($sformatf("port %0d: lane skew %0d %0d %0d %0d %0d %0d %0d %0d", PORT,
                       skew[0], skew[1], skew[2], skew[3], skew[4], skew[5], skew[6], skew[7]));
      end
    end else begin
      if (rx_was_reset) begin
        rx_release_time = $realtime;
        control.align_across_reset = 0;
      end
      rx_was_reset = 0;
    end
    if (!core_rst_n) poison_seq = 0;
    else poison_seq = model[PORT].next_expected;
    if (beat_queue.size() == 0) plan_beats();
    beat = beat_queue.pop_front();
    control.in_burst = beat_queue.size() > 0;
    if (beat == align_beat()) begin
      since_align = 0;
      if (rx_rst_n) align_since_reset = 1;
    end else begin
      since_align++;
    end
    for (int lane = 0; lane < 8; lane++) begin
      for (int d = 3; d > 0; d--) delay_line[lane][d] = delay_line[lane][d - 1];
      delay_line[lane][0] = beat[32*lane +: 32];
      rx_beat[32*lane +: 32] = delay_line[lane][skew[lane]];
    end
  end

  initial begin
    rx_beat = {8{IDLE_WORD}};
    for (int lane = 0; lane < 8; lane++)
      for (int d = 0; d < 4; d++) delay_line[lane][d] = IDLE_WORD;
  end

  // taken as the reset is asserted, because a status word can arrive before the next lane edge
  always @(negedge rx_rst_n) rx_reset_time = $realtime;

  // core reset loses everything in flight
  always @(negedge core_rst_n) begin
    beat_queue.delete();
    staged_valid = 0;
    gap_left = 0;
    replay_target = 0;
    progress_mark = 0;
    progress_time = $realtime;
    ack_time = $realtime;
    core_wait = 1;
    core_fall_time = $realtime;
  end

  function automatic void request_replay();
    lle_port_ctl control;
    replay_req_t replay;
    control = host[PORT];
    replay.start = control.delivered[7:0];
    replay.expect_error = 0;
    control.replay_queue.push_back(replay);
    control.replay_wait = 1;
    replay_target = control.released > control.delivered ? control.released : control.delivered + 1;
    note($sformatf("port %0d: replay request from seq %0d", PORT, replay.start));
  endfunction

  // the host's own view of a burst, which the test may have corrupted on the way
  function automatic void host_burst(logic [127:0] beats[$]);
    lle_port_ctl control;
    logic [127:0] start;
    logic [23:0] crc;
    int count;
    control = host[PORT];
    start = beats[0];
    count = int'(start[15:8]);
    if (start[19:16] == 4'd0 && count > 0 && control.corrupt_results > 0) begin
      control.corrupt_results--;
      beats[1][5] = ~beats[1][5];
    end
    crc = CRC_INIT;
    for (int b = 0; b < beats.size() - 1; b++) crc = crc_beat(crc, {128'd0, beats[b]}, 128);
    if (crc != beats[beats.size() - 1][23:0]) begin
      control.bad_host_bursts++;
      note($sformatf("port %0d: host drops a result burst with a bad crc", PORT));
      if (!control.replay_wait) request_replay();
      return;
    end
    control.released += longint'(16'(start[63:48] - control.released[15:0]));
    if (start[47:40] != control.next_seq || start[39:32] != control.taken) ack_time = $realtime;
    control.next_seq = start[47:40];
    control.taken = start[39:32];
    control.credit_time = $realtime;
    if (start[19:16] == 4'd0) begin
      for (int i = 0; i < count; i++) begin
        logic [7:0] seq;
        seq = start[7:0] + 8'(i);
        if (seq == control.delivered[7:0]) begin
          control.delivered++;
        end else if (8'(seq - control.delivered[7:0]) < 8'd128) begin
          if (!control.replay_wait) request_replay();
          break;
        end
      end
    end
    if (control.replay_wait && control.delivered >= replay_target) control.replay_wait = 0;
  endfunction

  function automatic void check_status(logic [31:0] status);
    if (status[31:1] != 0) fail($sformatf("port %0d: status word reserved bits %08h", PORT, status));
    if (!rx_rst_n && $realtime - rx_reset_time > 22.5 * core_period_ns && status[0])
      fail($sformatf("port %0d: rx_aligned set while the receive side is in reset", PORT));
    if (rx_rst_n && !align_since_reset && rx_release_time - rx_reset_time > 8.0 * core_period_ns && status[0])
      fail($sformatf("port %0d: rx_aligned set before any alignment beat since the receive reset", PORT));
    if (rx_rst_n && force_align == 0 && link_up_time > rx_reset_time && $realtime - link_up_time > 67.5 * core_period_ns &&
        !host[PORT].switching && !status[0])
      fail($sformatf("port %0d: rx_aligned clear on an aligned link", PORT));
    if (status[0]) host[PORT].status_aligned++;
    else if (!rx_rst_n) host[PORT].status_cleared++;
  endfunction

  // a whole burst as it left the transmitter
  function automatic void true_burst();
    lle_port_ctl control;
    logic [127:0] start;
    logic [3:0] kind;
    int count;
    control = host[PORT];
    start = burst[0];
    kind = start[19:16];
    count = int'(start[15:8]);
    if (start[127:96] != 0)
      fail($sformatf("port %0d: start-of-burst lane 3 carries reserved bits %032h", PORT, start));
    check_status(start[95:64]);
    model[PORT].credit_word(start[63:48], start[47:40], start[39:32], burst_time[0]);
    if (kind == 4'd1) begin
      control.error_bursts++;
      model[PORT].lane_error(start[7:0]);
    end else if (count == 0) begin
      control.credit_bursts++;
    end else begin
      control.result_bursts++;
      if (count > control.largest_burst) control.largest_burst = count;
      for (int i = 0; i < count; i++) begin
        logic [127:0] beat;
        beat = burst[1 + i / 2];
        model[PORT].lane_result(start[7:0] + 8'(i), (i % 2 == 0) ? beat[63:0] : beat[127:64], burst_time[1 + i / 2]);
      end
    end
    host_burst(burst);
  endfunction

  function automatic void abort_decode();
    decode_state = 0;
    burst.delete();
    burst_time.delete();
  endfunction

  // a core reset can begin and end between two lane samples
  always @(negedge core_rst_n) core_fell = 1;

  always @(posedge tx_clk) tx_load_time = $realtime;

  // result lanes
  always @(negedge tx_clk) begin
    lle_port_ctl control;
    logic [127:0] beat;
    bit is_idle;
    bit is_align;
    int limit;
    control = host[PORT];
    beat = tx_beat;
    is_idle = beat == {4{IDLE_WORD}};
    is_align = beat == {4{ALIGN_WORD}};
    limit = lle_reg_model::align_interval(control.tx_cfg);
    if (show_bursts) $display("LANES %0d %032h state %0d", PORT, beat, decode_state);

    if ((!core_rst_n || core_fell) && !core_in_reset) begin
      core_in_reset = 1;
      core_reset_time = $realtime;
      core_grace = 16;
      // after a short reset the grace can end inside the first burst
      resync = 1;
      abort_decode();
    end
    core_fell = 0;
    if (core_rst_n && core_in_reset) begin
      core_in_reset = 0;
      since_start = 0;
    end

    // The receive side ignores the lanes until the core side behind it is out of reset, which
    // the host learns from the first start-of-burst loaded after core_rst_n fell.
    if (core_wait && core_rst_n && tx_rst_n && !await_align && tx_load_time > core_fall_time && beat[31:24] == START_BYTE)
      core_wait = 0;

    // the transmit clock stops during its reset, so the lanes hold their last word
    if (!tx_rst_n) begin
      if (tx_reset_beats == 0) begin
        abort_decode();
        model[PORT].gap_allowed = 1;
      end
      tx_reset_beats++;
      if (tx_reset_beats > 3 && tx_was_released && beat != held_beat)
        fail($sformatf("port %0d: transmit lanes changed to %032h during transmit reset", PORT, beat));
      held_beat = beat;
      aligns_after_reset = 0;
      tx_started = 0;
      since_tx_align = 0;
      since_start = 0;
      resync = 0;
      await_align = 1;
      await_beats = 0;
    end else if (await_align && !is_align) begin
      tx_reset_beats = 0;
      since_start = 0;
      await_beats++;
      if (await_beats == limit + 8)
        fail($sformatf("port %0d: no alignment beat in %0d beats after the transmit reset", PORT, await_beats));
    end else if (control.switching) begin
      abort_decode();
      resync = 1;
      since_tx_align = 0;
      since_start = 0;
    end else if (core_grace > 0) begin
      core_grace--;
      abort_decode();
      since_start = 0;
      if (is_align) since_tx_align = 0;
      else since_tx_align++;
    end else if (resync) begin
      if (is_idle || is_align) resync = 0;
      if (is_align) since_tx_align = 0;
    end else begin
      tx_reset_beats = 0;
      tx_was_released = 1;
      await_align = 0;
      since_start++;

      if (is_align) begin
        if (decode_state != 0) fail($sformatf("port %0d: alignment beat inside a result burst", PORT));
        if (aligns_after_reset > 0 && since_tx_align + 1 > limit)
          fail($sformatf("port %0d: %0d beats between alignment beats, TX_CFG allows %0d", PORT, since_tx_align + 1, limit));
        if (since_tx_align + 1 > control.largest_gap_align) control.largest_gap_align = since_tx_align + 1;
        if (aligns_after_reset > 0 && model[PORT].fresh >= control.watch_from && model[PORT].fresh < control.watch_to &&
            since_tx_align + 1 < control.smallest_gap)
          control.smallest_gap = since_tx_align + 1;
        since_tx_align = 0;
        aligns_after_reset++;
        abort_decode();
      end else begin
        since_tx_align++;
        if (aligns_after_reset > 0 && since_tx_align >= limit)
          fail($sformatf("port %0d: no alignment beat for %0d beats", PORT, since_tx_align));
        case (decode_state)
          0: begin
            if (is_idle) begin
            end else if (beat[31:24] == START_BYTE) begin
              logic [3:0] kind;
              int count;
              kind = beat[19:16];
              count = int'(beat[15:8]);
              if (core_in_reset)
                fail($sformatf("port %0d: burst started while the core side is in reset", PORT));
              if (aligns_after_reset < 4 && !tx_started)
                fail($sformatf("port %0d: first burst after transmit reset after only %0d alignment beats", PORT, aligns_after_reset));
              if (since_start > control.largest_gap_start) control.largest_gap_start = since_start;
              if (since_start > 258)
                fail($sformatf("port %0d: %0d beats since the last start-of-burst", PORT, since_start));
              since_start = 0;
              tx_started = 1;
              if (beat[23:20] != 0 || kind > 4'd1 || (kind == 4'd1 && count != 0) ||
                  count > lle_reg_model::burst_max(control.tx_cfg))
                fail($sformatf("port %0d: bad start-of-burst %08h (burst_max %0d)", PORT, beat[31:0],
                               lle_reg_model::burst_max(control.tx_cfg)));
              burst.push_back(beat);
              burst_time.push_back($realtime);
              result_count = kind == 4'd0 ? count : 0;
              data_left = (result_count + 1) / 2;
              decode_state = data_left > 0 ? 1 : 2;
            end else begin
              fail($sformatf("port %0d: beat %032h outside a burst is neither idle, alignment nor start", PORT, beat));
            end
          end
          1: begin
            burst.push_back(beat);
            burst_time.push_back($realtime);
            data_left--;
            if (data_left == 0) begin
              if (result_count % 2 == 1 && beat[127:64] != 0)
                fail($sformatf("port %0d: lanes 2 and 3 of the last data beat not zero for an odd count", PORT));
              decode_state = 2;
            end
          end
          default: begin
            logic [23:0] crc;
            if (beat[31:24] != END_BYTE || beat[127:32] != 0) begin
              fail($sformatf("port %0d: end-of-burst beat expected, got %032h", PORT, beat));
            end else begin
              crc = CRC_INIT;
              foreach (burst[b]) crc = crc_beat(crc, {128'd0, burst[b]}, 128);
              if (crc != beat[23:0]) fail($sformatf("port %0d: result burst crc %06h, expected %06h", PORT, beat[23:0], crc));
              burst.push_back(beat);
              burst_time.push_back($realtime);
              true_burst();
            end
            abort_decode();
          end
        endcase
      end
    end

    // no progress for too long: ask for a replay
    if (control.delivered != progress_mark) begin
      progress_mark = control.delivered;
      progress_time = $realtime;
    end else if (core_rst_n && tx_rst_n && control.released > control.delivered &&
                 $realtime - progress_time > control.replay_timeout * core_period_ns) begin
      progress_time = $realtime;
      note($sformatf("port %0d: results %0d..%0d missing", PORT, control.delivered, control.released - 1));
      request_replay();
    end
  end
endmodule
