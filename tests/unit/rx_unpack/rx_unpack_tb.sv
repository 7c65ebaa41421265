module rx_unpack_tb;
  import lle_pkg::*;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_CRC = 1;
  localparam int FAULT_EOB_BYTE = 2;
  localparam int FAULT_TYPE = 3;
  localparam int FAULT_LENGTH = 4;
  localparam int FAULT_OVERRUN = 5;
  localparam int FAULT_UNLOCK = 6;
  localparam int FAULT_PARTIAL = 7;
  localparam int FAULT_ALIGN_BEAT = 8;
  localparam int FAULT_RESET = 9;

  typedef struct {
    logic [255:0] data;
    bit locked;
    bit take;
    bit first;
    bit reset;
    bit crc_check;
  } beat_t;

  class outcome_t;
    bit good;
    logic [REQ_BITS-1:0] entries[$];
    int lanes[$];
    int lengths[$];
  endclass

  logic clk;
  logic rst = 1'b1;
  logic crc_check = 1'b1;
  logic [255:0] beat_data = '0;
  logic [7:0] beat_align = '0;
  logic beat_locked = 1'b0;
  logic crc_first;
  logic crc_take;
  logic [23:0] crc_remainder;
  logic req_valid;
  logic [REQ_BITS-1:0] req_data;
  logic burst_end;
  logic burst_good;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  lle_rx_unpack dut (
    .clk(clk),
    .rst(rst),
    .crc_check(crc_check),
    .beat_data(beat_data),
    .beat_align(beat_align),
    .beat_locked(beat_locked),
    .crc_first(crc_first),
    .crc_take(crc_take),
    .crc_remainder(crc_remainder),
    .req_valid(req_valid),
    .req_data(req_data),
    .burst_end(burst_end),
    .burst_good(burst_good)
  );

  // reference crc, bit serial
  function automatic logic [23:0] crc_beat(logic [23:0] crc, logic [255:0] beat);
    for (int i = 255; i >= 0; i--) begin
      logic feedback;
      feedback = crc[23] ^ beat[i];
      crc = {crc[22:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC_POLY;
      end
    end
    return crc;
  endfunction

  // remainder as the crc block presents it, two cycles after each beat
  logic [23:0] running_q;

  always @(posedge clk) begin
    if (crc_take) begin
      running_q <= crc_beat(crc_first ? CRC_INIT : running_q, beat_data);
    end
    crc_remainder <= running_q;
  end

  // stimulus
  beat_t beats[$];
  outcome_t expected[$];
  int errors;
  int bursts_sent;

  function automatic logic [31:0] filler();
    logic [31:0] word;
    do begin
      word = $urandom;
    end while (word == ALIGN_WORD || word[31:24] == SOB_BYTE || word[31:24] == EOB_BYTE);
    return word;
  endfunction

  function automatic beat_t plain_beat(logic [255:0] data, bit locked, bit check);
    beat_t beat;
    beat.data = data;
    beat.locked = locked;
    beat.take = 1'b0;
    beat.first = 1'b0;
    beat.reset = 1'b0;
    beat.crc_check = check;
    return beat;
  endfunction

  function automatic void add_idle(int count, bit check = 1'b1);
    for (int n = 0; n < count; n++) begin
      beats.push_back(plain_beat({8{IDLE_WORD}}, 1'b1, check));
    end
  endfunction

  function automatic void add_align(int count, bit check = 1'b1);
    for (int n = 0; n < count; n++) begin
      beats.push_back(plain_beat({8{ALIGN_WORD}}, 1'b1, check));
    end
  endfunction

  // words that a list of items fills, padding included
  function automatic int layout_words(int kinds[$], int lengths[$]);
    int position = 0;
    foreach (kinds[n]) begin
      if (kinds[n] == 0) begin
        position = (position / 8 + 1) * 8;
      end else if (position % 8 + lengths[n] <= 7) begin
        position = (position / 8 + 1) * 8;
      end else begin
        position = position + lengths[n] + 1;
      end
    end
    return position;
  endfunction

  function automatic int layout_beats(int kinds[$], int lengths[$]);
    return (layout_words(kinds, lengths) + 7) / 8;
  endfunction

  // lays the items out as the host does and queues the burst; kind 0 is a padding header
  function automatic void send_burst(int kinds[$], int lengths[$], int fault = FAULT_NONE,
                                     int fault_arg = 0, bit check = 1'b1);
    logic [31:0] stream[$];
    int header_at[$];
    outcome_t outcome;
    int count;
    logic [255:0] beat;
    logic [23:0] crc;
    logic [31:0] word;
    int last_header_beat;
    bit bad;
    int abort_beat;

    outcome = new();
    foreach (kinds[n]) begin
      int lane;
      lane = stream.size() % 8;
      if (kinds[n] == 0) begin
        stream.push_back({4'h0, 28'($urandom)});
        while (stream.size() % 8 != 0) begin
          stream.push_back(filler());
        end
      end else begin
        logic [REQ_BITS-1:0] entry;
        logic [31:0] header;
        header = {4'(kinds[n]), 4'(lengths[n]), 8'($urandom), 16'($urandom)};
        entry = '0;
        entry[31:0] = header;
        header_at.push_back(stream.size());
        stream.push_back(header);
        for (int k = 1; k <= lengths[n]; k++) begin
          word = filler();
          entry[32*k +: 32] = word;
          stream.push_back(word);
        end
        outcome.entries.push_back(entry);
        outcome.lanes.push_back(lane);
        outcome.lengths.push_back(lengths[n]);
        if (lane + lengths[n] <= 7) begin
          while (stream.size() % 8 != 0) begin
            stream.push_back(filler());
          end
        end
      end
    end
    if (stream.size() % 8 != 0) begin
      stream.push_back({4'h0, 28'($urandom)});
      while (stream.size() % 8 != 0) begin
        stream.push_back(filler());
      end
    end

    // faults that change the words
    bad = 1'b0;
    abort_beat = -1;
    case (fault)
      FAULT_TYPE: begin
        word = stream[header_at[fault_arg]];
        word[31:28] = 4'(5 + $urandom_range(10));
        stream[header_at[fault_arg]] = word;
        bad = 1'b1;
      end
      FAULT_LENGTH: begin
        int lengths_bad[6] = '{0, 1, 10, 11, 12, 15};
        word = stream[header_at[fault_arg]];
        word[27:24] = 4'(lengths_bad[$urandom_range(5)]);
        stream[header_at[fault_arg]] = word;
        bad = 1'b1;
      end
      FAULT_OVERRUN: begin
        // the last request loses its final beat
        last_header_beat = header_at[header_at.size()-1] / 8;
        while (stream.size() > 8 * (last_header_beat + fault_arg)) begin
          void'(stream.pop_back());
        end
        bad = 1'b1;
      end
      default: ;
    endcase

    count = stream.size() / 8;
    if (count < 1 || count > 8) begin
      $fatal(1, "bench: burst of %0d beats", count);
    end

    // start of burst
    beat = '0;
    beat[31:0] = {SOB_BYTE, 16'h0000, 4'h0, 4'(count)};
    crc = crc_beat(CRC_INIT, beat);
    beats.push_back(plain_beat(beat, 1'b1, check));
    beats[beats.size()-1].take = 1'b1;
    beats[beats.size()-1].first = 1'b1;

    // data beats
    for (int b = 0; b < count; b++) begin
      for (int i = 0; i < 8; i++) begin
        beat[32*i +: 32] = stream[8*b+i];
      end
      crc = crc_beat(crc, beat);
      if (b == fault_arg && fault == FAULT_ALIGN_BEAT) begin
        beats.push_back(plain_beat({8{ALIGN_WORD}}, 1'b1, check));
        abort_beat = b;
      end
      beats.push_back(plain_beat(beat, 1'b1, check));
      if (b == fault_arg && fault == FAULT_UNLOCK) begin
        beats[beats.size()-1].locked = 1'b0;
        abort_beat = b;
      end
      if (b == fault_arg && fault == FAULT_PARTIAL) begin
        beats[beats.size()-1].data[32*(1 + $urandom_range(6)) +: 32] = ALIGN_WORD;
        abort_beat = b;
      end
      if (b == fault_arg && fault == FAULT_RESET) begin
        beats[beats.size()-1].reset = 1'b1;
        abort_beat = b;
      end
      beats[beats.size()-1].take = abort_beat < 0;
    end

    // end of burst
    beat = '0;
    beat[31:0] = {EOB_BYTE, crc};
    if (fault == FAULT_CRC) begin
      beat[23:0] = beat[23:0] ^ (24'd1 << $urandom_range(23));
      bad = check;
    end
    if (fault == FAULT_EOB_BYTE) begin
      beat[31:24] = 8'hFC;
      bad = 1'b1;
    end
    beats.push_back(plain_beat(beat, 1'b1, check));

    if (abort_beat >= 0) begin
      bad = 1'b1;
    end
    outcome.good = !bad;
    if (fault != FAULT_RESET) begin
      expected.push_back(outcome);
    end
    bursts_sent++;
  endfunction

  // start words that are taken as idle
  function automatic void send_false_start(logic [3:0] count, bit locked);
    logic [255:0] beat;
    beat = '0;
    beat[31:0] = {SOB_BYTE, 16'h0000, 4'h0, count};
    beats.push_back(plain_beat(beat, locked, 1'b1));
    for (int b = 0; b < 3; b++) begin
      for (int i = 0; i < 8; i++) begin
        beat[32*i +: 32] = {4'h1, 4'h2, 24'($urandom)};
      end
      beats.push_back(plain_beat(beat, 1'b1, 1'b1));
    end
  endfunction

  function automatic void random_items(int max_beats, output int kinds[$], output int lengths[$]);
    kinds.delete();
    lengths.delete();
    forever begin
      int kind;
      int length;
      kind = ($urandom_range(9) == 0) ? 0 : 1 + $urandom_range(3);
      length = 2 + $urandom_range(7);
      kinds.push_back(kind);
      lengths.push_back(length);
      if (layout_beats(kinds, lengths) > max_beats) begin
        void'(kinds.pop_back());
        void'(lengths.pop_back());
        if (kinds.size() > 0) begin
          break;
        end
      end
    end
  endfunction

  // lengths of cross-beat requests that bring the next header from lane 0 to a lane
  function automatic void path_to_lane(int target, output int lengths[$]);
    int from[8];
    int step[8];
    int queue[$];
    int lane;
    foreach (from[i]) begin
      from[i] = -1;
    end
    from[0] = 0;
    queue.push_back(0);
    while (queue.size() > 0) begin
      lane = queue.pop_front();
      for (int length = (8 - lane < 2 ? 2 : 8 - lane); length <= 9; length++) begin
        int next;
        next = (lane + length + 1) % 8;
        if (from[next] < 0) begin
          from[next] = lane;
          step[next] = length;
          queue.push_back(next);
        end
      end
    end
    lengths.delete();
    lane = target;
    while (lane != 0) begin
      lengths.push_front(step[lane]);
      lane = from[lane];
    end
  endfunction

  function automatic void random_gap();
    int gap;
    gap = $urandom_range(3);
    for (int n = 0; n < gap; n++) begin
      if ($urandom_range(3) == 0) begin
        add_align(1);
      end else begin
        add_idle(1);
      end
    end
  endfunction

  // driver
  beat_t current;

  task automatic drive();
    while (beats.size() > 0) begin
      @(negedge clk);
      current = beats.pop_front();
      beat_data = current.data;
      beat_locked = current.locked;
      rst = current.reset;
      crc_check = current.crc_check;
      for (int i = 0; i < 8; i++) begin
        beat_align[i] = current.data[32*i +: 32] == ALIGN_WORD;
      end
    end
  endtask

  // scoreboard
  logic [REQ_BITS-1:0] pending[$];
  int coverage[8][10];
  int checked;
  int good_bursts;
  int bad_bursts;
  int back_to_back;
  int last_request;
  int cycle;

  initial begin
    last_request = -10;
  end

  initial forever begin
    @(posedge clk);
    cycle++;
    if (rst) begin
      pending.delete();
    end else begin
      if (crc_take !== current.take || crc_first !== current.first) begin
        $error("cycle %0d: crc strobes take %b first %b, expected %b %b", cycle, crc_take,
               crc_first, current.take, current.first);
        errors++;
      end
      if (req_valid && burst_end) begin
        $error("cycle %0d: request and burst end in one cycle", cycle);
        errors++;
      end
      if (req_valid) begin
        pending.push_back(req_data);
        if (cycle == last_request + 1) begin
          back_to_back++;
        end
        last_request = cycle;
      end
      if (burst_end) begin
        if (expected.size() == 0) begin
          $error("cycle %0d: burst end with no burst sent", cycle);
          errors++;
        end else begin
          outcome_t outcome;
          outcome = expected.pop_front();
          if (burst_good !== outcome.good) begin
            $error("cycle %0d: burst verdict %b, expected %b", cycle, burst_good, outcome.good);
            errors++;
          end else if (outcome.good) begin
            good_bursts++;
            if (pending.size() != outcome.entries.size()) begin
              $error("cycle %0d: %0d requests, expected %0d", cycle, pending.size(),
                     outcome.entries.size());
              errors++;
            end else begin
              foreach (pending[n]) begin
                if (pending[n] !== outcome.entries[n]) begin
                  $error("cycle %0d: request %0d (lane %0d, length %0d)\n  got      %h\n  expected %h",
                         cycle, n, outcome.lanes[n], outcome.lengths[n], pending[n],
                         outcome.entries[n]);
                  errors++;
                end else begin
                  coverage[outcome.lanes[n]][outcome.lengths[n]]++;
                  checked++;
                end
              end
            end
          end else begin
            bad_bursts++;
          end
        end
        pending.delete();
      end
    end
  end

  // program
  int seed;
  int kinds[$];
  int lengths[$];

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // reset, then the link locks
    for (int n = 0; n < 4; n++) begin
      beats.push_back(plain_beat({8{IDLE_WORD}}, 1'b0, 1'b1));
      beats[n].reset = 1'b1;
    end
    add_idle(2);
    add_align(4);

    // directed layouts
    send_burst('{1, 1, 1, 1}, '{2, 9, 9, 9});
    add_idle(1);
    send_burst('{1, 1, 1, 1, 1, 1, 1, 1}, '{2, 2, 2, 2, 2, 2, 2, 2});
    send_burst('{1, 2, 3, 4, 1, 2, 3, 4}, '{2, 2, 2, 2, 2, 2, 2, 2});
    send_burst('{1, 1, 1, 1, 1}, '{9, 9, 9, 8, 9});
    send_burst('{1, 0, 1}, '{3, 0, 5});
    send_burst('{1, 1, 0, 0}, '{4, 9, 0, 0});
    send_burst('{4, 0}, '{6, 0});
    send_burst('{1, 1, 1, 1, 1, 1}, '{8, 9, 2, 2, 2, 2});
    send_burst('{1, 1, 1, 1, 1, 1, 1}, '{7, 7, 7, 7, 7, 7, 7});
    add_align(1);

    // faults
    send_burst('{1, 1}, '{5, 9}, FAULT_CRC);
    send_burst('{1, 1}, '{5, 9}, FAULT_EOB_BYTE);
    send_burst('{1, 1, 1}, '{5, 9, 3}, FAULT_TYPE, 1);
    send_burst('{1, 1, 1}, '{5, 9, 3}, FAULT_LENGTH, 2);
    send_burst('{1, 1}, '{2, 9}, FAULT_OVERRUN, 1);
    send_burst('{1, 1, 1, 1, 1}, '{9, 9, 9, 8, 9}, FAULT_OVERRUN, 2);
    send_burst('{1, 1, 1, 1}, '{9, 9, 9, 8}, FAULT_UNLOCK, 2);
    send_burst('{1, 1, 1, 1}, '{9, 9, 9, 8}, FAULT_PARTIAL, 1);
    send_burst('{1, 1, 1, 1}, '{9, 9, 9, 8}, FAULT_ALIGN_BEAT, 3);
    add_idle(6);
    send_burst('{1, 1, 1, 1}, '{9, 9, 9, 8}, FAULT_RESET, 1);
    add_idle(2);
    add_align(4);
    send_false_start(0, 1'b1);
    send_false_start(9, 1'b1);
    send_false_start(15, 1'b1);
    send_false_start(2, 1'b0);
    send_burst('{1, 1}, '{5, 9}, FAULT_CRC, 0, 1'b0);
    add_idle(1, 1'b0);
    add_idle(1);

    // every start lane with every length
    for (int lane = 0; lane < 8; lane++) begin
      for (int length = 2; length <= 9; length++) begin
        path_to_lane(lane, lengths);
        lengths.push_back(length);
        kinds.delete();
        foreach (lengths[n]) begin
          kinds.push_back(1 + $urandom_range(3));
        end
        send_burst(kinds, lengths);
        random_gap();
      end
    end

    // random traffic, some bursts back to back
    for (int n = 0; n < 600; n++) begin
      int fault;
      random_items(1 + $urandom_range(7), kinds, lengths);
      fault = FAULT_NONE;
      if ($urandom_range(9) == 0) begin
        fault = FAULT_CRC + $urandom_range(1);
      end
      send_burst(kinds, lengths, fault);
      random_gap();
    end
    add_idle(12);

    drive();

    repeat (4) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d bursts sent but never ended", expected.size());
      errors++;
    end
    if (pending.size() != 0) begin
      $error("%0d requests outside any burst", pending.size());
      errors++;
    end
    for (int lane = 0; lane < 8; lane++) begin
      for (int length = 2; length <= 9; length++) begin
        if (coverage[lane][length] == 0) begin
          $error("no request checked with start lane %0d and length %0d", lane, length);
          errors++;
        end
      end
    end
    if (back_to_back == 0) begin
      $error("no requests on consecutive cycles");
      errors++;
    end
    $display("rx_unpack: %0d bursts, %0d good, %0d bad, %0d requests checked, %0d back to back",
             bursts_sent, good_bursts, bad_bursts, checked, back_to_back);
    if (errors == 0) begin
      $display("rx_unpack: PASS");
    end else begin
      $display("rx_unpack: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
