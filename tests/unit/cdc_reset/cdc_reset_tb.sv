module cdc_reset_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // link words and CRC, as the interface document gives them
  localparam logic [31:0] IDLE = 32'h0707_0707;
  localparam logic [31:0] ALIGN = 32'h7E5A_A5E7;
  localparam logic [7:0] START_BYTE = 8'hFB;
  localparam logic [7:0] END_BYTE = 8'hFD;
  localparam logic [23:0] CRC_POLY = 24'h328B63;
  localparam logic [23:0] CRC_INIT = 24'hFFFFFF;
  localparam logic [3:0] TYPE_SEARCH = 4'd1;
  localparam logic [3:0] TYPE_REPLAY = 4'd4;
  localparam int CORE_HALF = 444;
  localparam int CORE_PERIOD = 2 * CORE_HALF;

  // the two TX_CFG values of the configuration test: burst_max 3 and 4 (011 and 100),
  // align_interval 31 and 32 (0001_1111 and 0010_0000)
  localparam logic [15:0] CFG_A = 16'h1F03;
  localparam logic [15:0] CFG_B = 16'h2004;

  // settings
  int seed = 1;
  int half = 0;
  string test = "fifo";
  int trials = 90;
  int skew_ps = 400;

  int unsigned random_q;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("cdc_reset: FAIL at %0t ps: %s", $time, message);
    if (errors >= 10) begin
      $display("cdc_reset: FAIL, stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned draw();
    random_q = random_q ^ (random_q << 13);
    random_q = random_q ^ (random_q >> 17);
    random_q = random_q ^ (random_q << 5);
    return random_q;
  endfunction

  function automatic int range(int low, int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic logic [23:0] crc_beat(logic [23:0] crc, logic [255:0] beat, int bits);
    for (int i = bits - 1; i >= 0; i--) begin
      logic feedback;
      feedback = crc[23] ^ beat[i];
      crc = {crc[22:0], 1'b0};
      if (feedback) crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  // clocks
  // The port clocks run 1 or 2 ps off the core period, so that their phase against the core
  // clock slides through every value over a few hundred cycles.
  bit clocks_set = 0;
  int port_period [2];
  int port_phase [4];
  logic core_clk = 0;
  logic link_clock [4] = '{0, 0, 0, 0};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("half=%d", half));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("skew_ps=%d", skew_ps));
    random_q = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_q == 0) random_q = 1;
    for (int d = 0; d < 2; d++) port_period[d] = CORE_PERIOD + (range(0, 1) ? range(1, 2) : -range(1, 2));
    for (int c = 0; c < 4; c++) port_phase[c] = range(1, 2 * CORE_PERIOD);
    clocks_set = 1;
  end

  initial begin
    wait (clocks_set);
    #(range(1, CORE_PERIOD));
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  // rx full, rx half, tx full, tx half
  for (genvar c = 0; c < 4; c++) begin : g_clock
    initial begin
      int period;
      wait (clocks_set);
      period = port_period[c / 2] * (c % 2 + 1);
      #(port_phase[c]);
      forever begin
        link_clock[c] = 1;
        #(period / 2);
        link_clock[c] = 0;
        #(period - period / 2);
      end
    end
  end

  wire rx_clk_full = link_clock[0];
  wire rx_clk_half = link_clock[1];
  wire tx_clk_full = link_clock[2];
  wire tx_clk_half = link_clock[3];
  wire rx_link = half ? rx_clk_half : rx_clk_full;
  wire tx_link = half ? tx_clk_half : tx_clk_full;

  // dut
  logic core_rst_n = 1;
  logic rx_rst_n = 1;
  logic tx_rst_n = 1;
  logic [255:0] rx_beat = {8{IDLE}};
  wire [127:0] tx_beat;
  wire [23:0] scan_out;
  wire req_valid;
  wire [319:0] req_data;
  logic req_credit = 0;
  logic [2:0] req_taken = '0;
  logic rsp_valid = 0;
  logic [63:0] rsp_data = '0;
  logic [7:0] rsp_seq = '0;
  logic [1:0] rsp_kind = '0;
  wire [4:0] rsp_freed;
  wire rsp_tx_ready;
  logic [15:0] cfg_register = CFG_A;
  logic [15:0] cfg_pins = CFG_A;

  lle_port dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk_full(rx_clk_full),
    .rx_clk_half(rx_clk_half),
    .rx_half_rate(half[0]),
    .rx_rst_n(rx_rst_n),
    .tx_clk_full(tx_clk_full),
    .tx_clk_half(tx_clk_half),
    .tx_half_rate(half[0]),
    .tx_rst_n(tx_rst_n),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out),
    .rx_lane0(rx_beat[31:0]),
    .rx_lane1(rx_beat[63:32]),
    .rx_lane2(rx_beat[95:64]),
    .rx_lane3(rx_beat[127:96]),
    .rx_lane4(rx_beat[159:128]),
    .rx_lane5(rx_beat[191:160]),
    .rx_lane6(rx_beat[223:192]),
    .rx_lane7(rx_beat[255:224]),
    .tx_lane0(tx_beat[31:0]),
    .tx_lane1(tx_beat[63:32]),
    .tx_lane2(tx_beat[95:64]),
    .tx_lane3(tx_beat[127:96]),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_credit(req_credit),
    .req_taken(req_taken),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_seq(rsp_seq),
    .rsp_kind(rsp_kind),
    .rsp_freed(rsp_freed),
    .rsp_tx_ready(rsp_tx_ready),
    .cfg_rx(8'h01),
    .cfg_tx(cfg_pins)
  );

  // TX_CFG pins
  // The register changes at a core edge and each bit reaches the pins after its own delay,
  // within the 55% of the core period that the boundary gives the top.
  int cfg_skew [16];

  for (genvar i = 0; i < 16; i++) begin : g_cfg_skew
    always @(cfg_register[i]) cfg_pins[i] <= #(cfg_skew[i]) cfg_register[i];
  end

  // host, receive side
  int next_tag = 1;
  logic [7:0] host_seq = 0;
  bit host_on = 0;
  bit host_warmup = 1;
  int replay_percent = 20;
  logic [255:0] rx_queue [$];
  int rx_marks [$];
  int filler = 0;
  int tag_burst [int];
  bit burst_done [int];
  logic [3:0] tag_type [int];
  logic [7:0] tag_seq [int];

  always @(negedge rx_link) begin
    if (rx_queue.size() > 0) begin
      int mark;
      rx_beat <= rx_queue.pop_front();
      mark = rx_marks.pop_front();
      if (mark > 0) burst_done[mark] = 1;
    end else begin
      filler++;
      rx_beat <= filler % 16 == 0 ? {8{ALIGN}} : {8{IDLE}};
    end
  end

  function automatic void queue_beat(logic [255:0] beat, int mark);
    rx_queue.push_back(beat);
    rx_marks.push_back(mark);
  endfunction

  // one request of two words in each data beat; the burst's first tag marks its end beat
  function automatic void queue_burst(int count);
    logic [255:0] beats [$];
    logic [23:0] crc;
    int first;
    first = next_tag;
    burst_done[first] = 0;
    beats.push_back({224'd0, START_BYTE, 20'h00000, 4'(count)});
    for (int i = 0; i < count; i++) begin
      logic [3:0] kind;
      logic [7:0] seq;
      logic [15:0] tag;
      kind = range(1, 100) <= replay_percent ? TYPE_REPLAY : TYPE_SEARCH;
      seq = kind == TYPE_SEARCH ? host_seq : 8'(range(0, 255));
      if (kind == TYPE_SEARCH) host_seq++;
      tag = 16'(next_tag);
      tag_type[next_tag] = kind;
      tag_seq[next_tag] = seq;
      tag_burst[next_tag] = first;
      next_tag++;
      beats.push_back({160'd0, tag ^ 16'h5A5A, tag, tag, ~tag, kind, 4'd2, seq, tag});
    end
    crc = CRC_INIT;
    foreach (beats[b]) crc = crc_beat(crc, beats[b], 256);
    queue_beat({8{ALIGN}}, 0);
    foreach (beats[b]) queue_beat(beats[b], 0);
    queue_beat({224'd0, END_BYTE, crc}, first);
  endfunction

  // requests that the core side has passed
  int last_tag = 0;
  int delivered = 0;
  int replays_delivered = 0;
  logic [7:0] expected_seq = 0;
  int fresh_tag = 0;
  realtime fresh_after = 0;
  int lost_below = 0;

  function automatic int in_flight();
    int from;
    from = last_tag + 1 > lost_below ? last_tag + 1 : lost_below;
    return next_tag - from;
  endfunction

  task automatic host_loop();
    forever begin
      @(negedge rx_link);
      if (!host_on || !rx_rst_n || !core_rst_n || rx_queue.size() > 0) continue;
      if (host_warmup) begin
        repeat (6) queue_beat({8{ALIGN}}, 0);
        host_warmup = 0;
        continue;
      end
      if (in_flight() > 8 || range(1, 4) != 1) continue;
      queue_burst(range(1, 4));
    end
  endtask

  // the top's core reset, released through two flops as in the top
  logic [1:0] top_run_q = '0;
  wire top_run = top_run_q[1];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) top_run_q <= '0;
    else top_run_q <= {top_run_q[0], 1'b1};
  end

  // the top, request side: credits return three cycles after each request, and a request
  // of types 1 to 3 counts as taken two cycles after it
  logic [2:0] credit_pipe = '0;
  logic taken_next = 0;

  always @(posedge core_clk) begin
    credit_pipe <= top_run ? {credit_pipe[1:0], req_valid} : '0;
    req_credit <= top_run && credit_pipe[2];
    taken_next <= top_run && req_valid && req_data[31:28] >= 4'd1 && req_data[31:28] <= 4'd3;
    req_taken <= 3'(top_run && taken_next);
    if (top_run && req_valid) check_request(req_data);
  end

  function automatic void check_request(logic [319:0] data);
    int tag;
    logic [3:0] kind;
    logic [7:0] seq;
    tag = int'(data[15:0]);
    kind = data[31:28];
    seq = data[23:16];
    if (!tag_type.exists(tag)) begin
      fail($sformatf("request with tag %0d that the host never sent", tag));
      return;
    end
    if (tag <= last_tag)
      fail($sformatf("request tag %0d (%s) after tag %0d: an old request passed again", tag,
                     kind == TYPE_REPLAY ? "replay request" : "search", last_tag));
    if ($realtime > fresh_after && tag < fresh_tag)
      fail($sformatf("request tag %0d from before the last reset (first fresh tag %0d)", tag, fresh_tag));
    if (!burst_done[tag_burst[tag]])
      fail($sformatf("request tag %0d passed before the end of its burst was sent", tag));
    if (kind != tag_type[tag] || seq != tag_seq[tag] || data[63:32] != {16'(tag), ~16'(tag)} ||
        data[95:64] != {16'(tag) ^ 16'h5A5A, 16'(tag)} || data[319:96] != '0)
      fail($sformatf("request tag %0d arrived with other contents", tag));
    if (kind == TYPE_SEARCH) begin
      if (seq != expected_seq) fail($sformatf("search seq %0d passed, %0d expected", seq, expected_seq));
      expected_seq = seq + 8'd1;
    end else begin
      replays_delivered++;
    end
    last_tag = tag;
    delivered++;
  endfunction

  // the top, result side: a free count of 16 while rsp_tx_ready is low, down by one for each
  // entry sent and up by rsp_freed
  int free_count = 16;
  int result_budget = 0;
  int result_percent = 50;
  int serial = 1;
  logic [7:0] result_seq = 0;
  int serial_seq [int];
  int released = 0;
  int fresh_serial = 0;
  realtime fresh_result_after = 0;

  always @(posedge core_clk) begin
    bit send;
    int next_free;
    send = top_run && rsp_tx_ready && free_count > 0 && result_budget > 0 && range(1, 100) <= result_percent;
    rsp_valid <= send;
    rsp_kind <= 2'd0;
    rsp_seq <= result_seq;
    rsp_data <= {8'hC3, ~24'(serial), 8'h3C, 24'(serial)};
    if (send) begin
      serial_seq[serial] = int'(result_seq);
      serial++;
      result_seq++;
      result_budget--;
      released++;
    end
    next_free = rsp_tx_ready ? free_count - int'(send) + int'(rsp_freed) : 16;
    if (top_run && next_free > 16) fail($sformatf("free result entries counted up to %0d", next_free));
    free_count = next_free;
  end

  // host, transmit side
  int decode_state = 0;
  logic [127:0] burst_beats [$];
  int burst_count;
  int burst_kind;
  logic [7:0] burst_first_seq;
  realtime burst_start;
  int data_left;
  bit await_idle = 1;
  bit await_align = 1;
  int aligns_since_reset = 0;
  int since_align = 0;
  int gaps [$];
  int last_serial = 0;
  int results_seen = 0;
  int result_bursts = 0;
  int largest_burst = 0;
  int credit_bursts = 0;
  int released_seen = 0;
  logic [7:0] seq_seen = 0;
  logic [7:0] taken_seen = 0;
  realtime core_reset_at = -1.0e9;

  function automatic void abort_burst();
    decode_state = 0;
    burst_beats.delete();
  endfunction

  function automatic void check_credit(logic [31:0] word);
    int count;
    logic [7:0] seq;
    count = int'(word[31:16]);
    seq = word[15:8];
    if (!core_rst_n || $realtime < core_reset_at + 40.0 * CORE_PERIOD) return;
    if (count > released) fail($sformatf("credit word counts %0d released, %0d were", count, released));
    if (count < released_seen) fail($sformatf("released count fell from %0d to %0d", released_seen, count));
    if (8'(expected_seq - seq) >= 8'h80) fail($sformatf("credit word next_seq %0d ahead of %0d", seq, expected_seq));
    if (8'(seq - seq_seen) >= 8'h80) fail($sformatf("credit word next_seq fell from %0d to %0d", seq_seen, seq));
    if (8'(seq - word[7:0]) >= 8'h80) fail($sformatf("credit word taken %0d passes next_seq %0d", word[7:0], seq));
    if (8'(word[7:0] - taken_seen) >= 8'h80) fail($sformatf("credit word taken fell from %0d to %0d", taken_seen, word[7:0]));
    released_seen = count;
    seq_seen = seq;
    taken_seen = word[7:0];
  endfunction

  function automatic void check_results();
    for (int i = 0; i < burst_count; i++) begin
      logic [127:0] beat;
      logic [63:0] data;
      int number;
      beat = burst_beats[1 + i / 2];
      data = i % 2 ? beat[127:64] : beat[63:0];
      number = int'(data[23:0]);
      if (data[31:24] != 8'h3C || data[63:56] != 8'hC3 || data[55:32] != ~data[23:0] || !serial_seq.exists(number)) begin
        fail($sformatf("result %0d of a good burst is no result that the top sent (%016h)", i, data));
        continue;
      end
      if (number <= last_serial)
        fail($sformatf("result %0d after result %0d: an old entry sent again", number, last_serial));
      if (burst_start > fresh_result_after && number < fresh_serial)
        fail($sformatf("result %0d from before the last reset in a burst that started after it", number));
      if (8'(serial_seq[number]) != 8'(burst_first_seq + 8'(i)))
        fail($sformatf("result %0d carries seq %0d, sent with %0d", number, burst_first_seq + 8'(i), serial_seq[number]));
      last_serial = number;
      results_seen++;
    end
  endfunction

  always @(negedge tx_link) begin
    logic [127:0] beat;
    bit is_align;
    bit is_idle;
    beat = tx_beat;
    is_align = beat == {4{ALIGN}};
    is_idle = beat == {4{IDLE}};
    // the lanes hold their last word until the transmit clock restarts, and the packer's
    // first edge loads idle words
    if (!tx_rst_n) begin
      abort_burst();
      await_idle = 1;
      await_align = 1;
      aligns_since_reset = 0;
      gaps.delete();
    end else if (await_idle) begin
      await_idle = !is_idle;
    end else if (await_align && !is_align) begin
    end else if (is_align) begin
      abort_burst();
      if (aligns_since_reset >= 4 && gaps.size() < 64) gaps.push_back(since_align + 1);
      await_align = 0;
      aligns_since_reset++;
      since_align = 0;
    end else begin
      since_align++;
      if (is_idle) begin
        abort_burst();
      end else if (beat[31:24] == START_BYTE && decode_state != 2) begin
        abort_burst();
        burst_beats.push_back(beat);
        burst_kind = int'(beat[19:16]);
        burst_count = int'(beat[15:8]);
        burst_first_seq = beat[7:0];
        burst_start = $realtime;
        if (aligns_since_reset < 4) fail($sformatf("burst after %0d alignment beats", aligns_since_reset));
        check_credit(beat[63:32]);
        data_left = burst_kind == 0 ? (burst_count + 1) / 2 : 0;
        decode_state = data_left > 0 ? 1 : 2;
      end else if (decode_state == 1) begin
        burst_beats.push_back(beat);
        data_left--;
        if (data_left == 0) decode_state = 2;
      end else if (decode_state == 2) begin
        logic [23:0] crc;
        if (beat[31:24] == END_BYTE && beat[127:32] == '0) begin
          crc = CRC_INIT;
          foreach (burst_beats[b]) crc = crc_beat(crc, {128'd0, burst_beats[b]}, 128);
          if (crc != beat[23:0]) begin
            fail($sformatf("end-of-burst CRC %06h, %06h expected", beat[23:0], crc));
          end else if (burst_kind == 0 && burst_count > 0) begin
            check_results();
            result_bursts++;
            if (burst_count > largest_burst) largest_burst = burst_count;
          end else begin
            credit_bursts++;
          end
        end
        if (beat[31:24] != END_BYTE) fail($sformatf("end-of-burst beat expected, got %032h", beat));
        abort_burst();
      end else begin
        fail($sformatf("beat %032h outside a burst", beat));
      end
    end
  end

  // sequencing
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // an edge of the core clock (0), the receive clock (1) or the transmit clock (2), then offset ps
  task automatic aim(int clock, int offset);
    case (clock)
      0: @(posedge core_clk);
      1: @(posedge rx_link);
      default: @(posedge tx_link);
    endcase
    #(offset);
  endtask

  function automatic int link_period();
    return port_period[1] * (half + 1);
  endfunction

  function automatic int pending_results();
    int from;
    from = last_serial + 1 > fresh_serial ? last_serial + 1 : fresh_serial;
    return serial - from;
  endfunction

  function automatic void mark_lost(bit requests, bit results);
    if (requests) begin
      lost_below = next_tag;
      fresh_tag = next_tag;
      fresh_after = $realtime + 4.0 * CORE_PERIOD;
    end
    if (results) begin
      fresh_serial = serial;
      fresh_result_after = $realtime + 24.0 * link_period();
    end
  endfunction

  task automatic power_on();
    #(100);
    core_rst_n = 0;
    rx_rst_n = 0;
    tx_rst_n = 0;
    core_cycles(40);
    core_rst_n = 1;
    core_cycles(range(0, 3));
    #(range(1, CORE_PERIOD));
    tx_rst_n = 1;
    core_cycles(range(0, 3));
    #(range(1, CORE_PERIOD));
    rx_rst_n = 1;
    core_cycles(80);
    host_warmup = 1;
  endtask

  task automatic settle_traffic(int limit);
    int waited;
    waited = 0;
    while (waited < limit && !(rx_queue.size() == 0 && in_flight() == 0 && result_budget == 0 &&
                                free_count == 16 && pending_results() == 0)) begin
      core_cycles(8);
      waited += 8;
    end
  endtask

  // case 4: resets of one domain aimed at the crossings
  int resets_done [3] = '{0, 0, 0};
  int quiet_resets = 0;

  // +test=pulse makes every core reset a pulse that starts just after a core edge and ends
  // before the next one. The transmit side then leaves its reset while core_ready, which
  // passes a core register and two transmit stages, is still high.
  bit core_pulses = 0;

  task automatic fifo_trial(int trial);
    int domain;
    bit quiet;
    int hold;
    int target;
    domain = trial % 3;
    quiet = (trial / 3) % 2 == 1;
    host_on = 1;
    result_percent = range(20, 100);
    result_budget += range(1, 40);
    core_cycles(range(40, 240));
    if (quiet) begin
      // empty FIFOs with their pointers wherever the traffic left them
      host_on = 0;
      result_budget = 0;
      settle_traffic(3000);
      quiet_resets++;
    end

    target = range(0, 2);
    if (domain == 0 && core_pulses) aim(0, range(5, 80));
    else aim(target, (trial * 97 + range(0, 40)) % (target == 0 ? CORE_PERIOD : link_period()));
    case (domain)
      0: core_rst_n = 0;
      1: rx_rst_n = 0;
      default: tx_rst_n = 0;
    endcase
    if (domain != 2) begin
      host_on = 0;
      rx_queue.delete();
      rx_marks.delete();
    end
    if (domain == 0) begin
      // the top starts again from sequence 0 with its own state cleared
      core_reset_at = $realtime;
      expected_seq = 0;
      released = 0;
      released_seen = 0;
      seq_seen = 0;
      taken_seen = 0;
      result_seq = 0;
    end
    mark_lost(domain != 2, domain != 1);
    hold = range(2, 30);
    if (domain == 0 && core_pulses) begin
      #(range(20, CORE_PERIOD / 3));
    end else begin
      if (domain == 0) core_cycles(hold);
      else #(hold * link_period());
      target = range(0, 2);
      aim(target, (trial * 61 + range(0, 40)) % (target == 0 ? CORE_PERIOD : link_period()));
    end
    case (domain)
      0: core_rst_n = 1;
      1: rx_rst_n = 1;
      default: tx_rst_n = 1;
    endcase
    mark_lost(domain != 2, domain != 1);
    resets_done[domain]++;
    core_cycles(40);
    if (domain != 2) begin
      // go back to the next expected sequence number, after alignment beats
      host_seq = expected_seq;
      lost_below = next_tag;
      host_warmup = 1;
      host_on = 1;
    end
  endtask

  // case 5: TX_CFG written near the release of the transmit reset
  int took_old = 0;
  int took_new = 0;

  function automatic int idle_gap(logic [15:0] value);
    int burst_max;
    int interval;
    burst_max = value[4:0] >= 2 && value[4:0] <= 16 ? int'(value[4:0]) : 16;
    interval = value[15:8] < 16 ? 16 : int'(value[15:8]);
    return interval - (2 + (burst_max + 1) / 2) + 1;
  endfunction

  function automatic int burst_limit(logic [15:0] value);
    return value[4:0] >= 2 && value[4:0] <= 16 ? int'(value[4:0]) : 16;
  endfunction

  task automatic flood(int count, output int largest);
    int waited;
    largest_burst = 0;
    result_percent = 100;
    result_budget = count;
    waited = 0;
    while (waited < 4000 && !(result_budget == 0 && pending_results() == 0)) begin
      core_cycles(8);
      waited += 8;
    end
    if (pending_results() != 0) fail($sformatf("flood of %0d results not delivered", count));
    largest = largest_burst;
  endtask

  task automatic config_trial(int trial);
    logic [15:0] old_value;
    logic [15:0] new_value;
    int step;
    int gap;
    int largest;
    int waited;
    old_value = trial % 2 ? CFG_B : CFG_A;
    new_value = trial % 2 ? CFG_A : CFG_B;
    settle_traffic(3000);
    if (cfg_register != old_value) fail("configuration register not at the trial's old value");
    for (int i = 0; i < 16; i++) cfg_skew[i] = range(0, skew_ps);

    aim(range(0, 2), range(0, CORE_PERIOD));
    tx_rst_n = 0;
    mark_lost(0, 1);
    #(range(8, 20) * link_period());
    aim(0, range(1, CORE_PERIOD - 1));
    tx_rst_n = 1;
    step = 1 + trial / 2 % 8;
    core_cycles(step);
    cfg_register <= new_value;

    // the idle alignment gap shows align_interval, the largest burst under a backlog burst_max
    waited = 0;
    while (gaps.size() < 4 && waited < 2000) begin
      core_cycles(8);
      waited += 8;
    end
    gap = 1000;
    foreach (gaps[g]) if (gaps[g] < gap) gap = gaps[g];
    flood(32, largest);
    if (gap == idle_gap(old_value) && largest == burst_limit(old_value)) begin
      took_old++;
    end else if (gap == idle_gap(new_value) && largest == burst_limit(new_value)) begin
      took_new++;
    end else begin
      fail($sformatf("TX_CFG %04h written over %04h at core edge %0d after the release: alignment gap %0d and largest burst %0d, %0d and %0d or %0d and %0d expected",
                     new_value, old_value, step, gap, largest, idle_gap(old_value), burst_limit(old_value),
                     idle_gap(new_value), burst_limit(new_value)));
    end
  endtask

  // watchdog
  initial begin
    wait (clocks_set);
    #(64'(trials) * 64'd3_000_000 + 64'd10_000_000);
    fail("watchdog: the run did not finish");
    $finish;
  end

  // +no_assertions leaves the design's own checks out, to see what the testbench finds alone
  initial begin
    if ($test$plusargs("no_assertions")) $assertoff(0, dut);
  end

  initial begin
    wait (clocks_set);
    $display("cdc_reset: test %s, seed %0d, %s rate, receive period %0d ps, transmit period %0d ps",
             test, seed, half ? "half" : "full", port_period[0] * (half + 1), port_period[1] * (half + 1));
    fork
      host_loop();
    join_none
    power_on();
    core_pulses = test == "pulse";
    if (test == "fifo" || test == "pulse") begin
      for (int t = 0; t < trials; t++) fifo_trial(t);
      host_on = 1;
      result_budget = 40;
      result_percent = 60;
      core_cycles(400);
      host_on = 0;
      settle_traffic(4000);
      $display("cdc_reset: %0d core, %0d receive and %0d transmit resets (%0d with both FIFOs empty), %0d requests (%0d replay requests), %0d results in %0d bursts",
               resets_done[0], resets_done[1], resets_done[2], quiet_resets, delivered, replays_delivered,
               results_seen, result_bursts);
      if (resets_done[0] == 0 || resets_done[1] == 0 || resets_done[2] == 0 || delivered < 10 * trials ||
          replays_delivered == 0 || results_seen < 10 * trials)
        fail("too little traffic or too few resets for the check to mean anything");
      if (in_flight() != 0 || pending_results() != 0) fail("traffic not drained at the end");
    end else if (test == "config") begin
      for (int t = 0; t < trials; t++) config_trial(t);
      $display("cdc_reset: TX_CFG written near the transmit release %0d times, old value taken %0d times, new value %0d times",
               trials, took_old, took_new);
      if (took_old == 0 || took_new == 0) fail("the write never fell on one side of the load");
    end else begin
      fail($sformatf("unknown test %s", test));
    end
    if (errors == 0) $display("cdc_reset: PASS");
    $finish;
  end

endmodule
