// clock periods and pulse widths change during the run
/* verilator lint_off ZERODLY */

module tx_pack_tb;

  // link words and CRC, as the interface document gives them
  localparam logic [31:0] IDLE = 32'h0707_0707;
  localparam logic [31:0] ALIGN = 32'h7E5A_A5E7;
  localparam logic [23:0] POLY = 24'h328B63;
  localparam logic [23:0] INIT = 24'hFFFFFF;
  localparam int DEPTH = 16;
  localparam int KEEPALIVE_BEATS = 256;
  // a credit burst is chosen ahead of a waiting result from this many beats after the last
  // one started, or after the transmit reset
  localparam int KEEPALIVE_AGE = 239;
  localparam int CORE_RESETS = 30;
  localparam int RATE_CHANGES = 40;
  localparam int KEEPALIVE_CHANGES = 24;

  typedef struct {
    logic [1:0] kind;
    logic [7:0] seq;
    logic [63:0] data;
    int epoch;
  } entry_t;

  // settings
  int seed = 1;
  int core_half = 444;
  int tx_half = 443;
  int burst_max_field = 16;
  int align_field = 64;
  // the top's release loop: cycles from a release to the FIFO write, and registers
  // between the freed count and the count of free entries
  int write_delay = 5;
  int freed_delay = 1;
  int scale = 1;
  int ready_sync = 0;
  int rate_sync = 0;
  int burst_max;
  int align_interval;
  int burst_beats;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_half=%d", core_half));
    void'($value$plusargs("tx_half=%d", tx_half));
    void'($value$plusargs("burst_max=%d", burst_max_field));
    void'($value$plusargs("align=%d", align_field));
    void'($value$plusargs("write_delay=%d", write_delay));
    void'($value$plusargs("freed_delay=%d", freed_delay));
    void'($value$plusargs("scale=%d", scale));
    void'($value$plusargs("ready_sync=%d", ready_sync));
    void'($value$plusargs("rate_sync=%d", rate_sync));
    burst_max = burst_max_field >= 2 && burst_max_field <= 16 ? burst_max_field : 16;
    align_interval = align_field < 16 ? 16 : align_field;
    burst_beats = 2 + (burst_max + 1) / 2;
  end

  // clocks
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;

  initial begin
    #1;
    forever #(core_half) core_clk = !core_clk;
  end

  bit tx_hold = 1'b0;

  initial begin
    #1;
    #(1 + ($urandom(seed) % 800));
    forever begin
      #(tx_half);
      if (!tx_hold) tx_clk = !tx_clk;
    end
  end

  // pin resets, asserted at once and released through two flops in each domain
  logic core_pin = 1'b1;
  logic tx_pin = 1'b1;
  logic [1:0] core_of_core = 2'b11;
  logic [1:0] core_of_tx = 2'b11;
  logic [1:0] tx_of_core = 2'b11;
  logic [1:0] tx_of_tx = 2'b11;

  always @(posedge core_clk or posedge core_pin) begin
    if (core_pin) core_of_core <= 2'b11;
    else core_of_core <= {core_of_core[0], 1'b0};
  end

  always @(posedge core_clk or posedge tx_pin) begin
    if (tx_pin) core_of_tx <= 2'b11;
    else core_of_tx <= {core_of_tx[0], 1'b0};
  end

  always @(posedge tx_clk or posedge core_pin) begin
    if (core_pin) tx_of_core <= 2'b11;
    else tx_of_core <= {tx_of_core[0], 1'b0};
  end

  always @(posedge tx_clk or posedge tx_pin) begin
    if (tx_pin) tx_of_tx <= 2'b11;
    else tx_of_tx <= {tx_of_tx[0], 1'b0};
  end

  logic fifo_core_rst;
  logic fifo_tx_rst;
  logic pack_rst;
  logic core_ready;

  // core_ready falls with the FIFO's transmit-side reset, or with +ready_sync=1 it comes
  // from a core register through two flops and falls up to three cycles later
  logic ready_core_q = 1'b0;
  logic [1:0] ready_tx_q = 2'b00;

  always @(posedge core_clk) begin
    ready_core_q <= !core_of_core[1];
  end

  always @(posedge tx_clk) begin
    ready_tx_q <= {ready_tx_q[0], ready_core_q};
  end

  assign fifo_core_rst = core_of_core[1] || core_of_tx[1];
  assign fifo_tx_rst = tx_of_core[1] || tx_of_tx[1];
  assign pack_rst = tx_of_tx[1];
  assign core_ready = ready_sync != 0 ? ready_tx_q[1] : !tx_of_core[1];

  // design under test
  logic wr_valid = 1'b0;
  logic [63:0] wr_data = '0;
  logic [7:0] wr_seq = '0;
  logic [1:0] wr_kind = '0;
  logic [4:0] freed;
  logic [4:0] rd_avail;
  logic [15:0] rd_brk;
  logic [63:0] rd_data0;
  logic [63:0] rd_data1;
  logic [7:0] rd_seq0;
  logic [7:0] rd_seq1;
  logic [1:0] rd_kind0;
  logic [1:0] rd_kind1;
  logic [1:0] rd_pop;
  logic [15:0] cfg_tx;
  logic [15:0] tx_released = '0;
  logic [7:0] tx_next_seq = '0;
  logic [7:0] tx_taken = '0;
  logic rx_aligned = 1'b0;
  logic half_rate = 1'b0;
  logic pack_rate;
  logic [31:0] tx_lane0;
  logic [31:0] tx_lane1;
  logic [31:0] tx_lane2;
  logic [31:0] tx_lane3;

  assign cfg_tx = {8'(align_field), 3'd0, 5'(burst_max_field)};

  // half_rate stands for the multiplexer's half leg enable. With +rate_sync=1 the packer gets
  // it through two flops instead, as a packer built for a synchronized rate select expects.
  logic [1:0] rate_copy_q = 2'b00;

  always @(posedge tx_clk) begin
    rate_copy_q <= {rate_copy_q[0], half_rate};
  end

  assign pack_rate = rate_sync != 0 ? rate_copy_q[1] : half_rate;

  lle_rsp_cdc u_fifo (
    .core_clk(core_clk),
    .core_rst(fifo_core_rst),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_seq(wr_seq),
    .wr_kind(wr_kind),
    .freed(freed),
    .tx_clk(tx_clk),
    .tx_rst(fifo_tx_rst),
    .rd_avail(rd_avail),
    .rd_brk(rd_brk),
    .rd_data0(rd_data0),
    .rd_seq0(rd_seq0),
    .rd_kind0(rd_kind0),
    .rd_data1(rd_data1),
    .rd_seq1(rd_seq1),
    .rd_kind1(rd_kind1),
    .rd_pop(rd_pop)
  );

  lle_tx_pack u_pack (
    .tx_clk(tx_clk),
    .tx_rst(pack_rst),
    .cfg_tx(cfg_tx),
    .rd_avail(rd_avail),
    .rd_brk(rd_brk),
    .rd_data0(rd_data0),
    .rd_seq0(rd_seq0),
    .rd_kind0(rd_kind0),
    .rd_data1(rd_data1),
    .rd_seq1(rd_seq1),
    .rd_kind1(rd_kind1),
    .rd_pop(rd_pop),
    .tx_released(tx_released),
    .tx_next_seq(tx_next_seq),
    .tx_taken(tx_taken),
    .rx_aligned(rx_aligned),
    .core_ready(core_ready),
    .half_rate(pack_rate),
    .tx_lane0(tx_lane0),
    .tx_lane1(tx_lane1),
    .tx_lane2(tx_lane2),
    .tx_lane3(tx_lane3)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("tx_pack: %s (at %0t ps)", message, $time);
  endfunction

  // traffic source and the top's release loop
  int load_percent = 100;
  int replay_percent = 0;
  int error_percent = 0;
  logic [7:0] release_seq = '0;
  int replay_left = 0;
  int error_left = 0;
  logic [7:0] replay_seq = '0;
  int epoch = 0;
  logic fifo_core_rst_q = 1'b1;
  logic tx_ready_q = 1'b0;
  int room = DEPTH;
  entry_t write_line [$];
  int freed_line [$];
  entry_t expected [$];
  bit measuring = 1'b0;
  longint offered_cycles = 0;
  longint released_count = 0;
  longint replayed_written = 0;
  longint errors_written = 0;
  longint core_cycle = 0;
  longint release_times [$];
  longint loop_min;
  longint loop_max;
  longint loop_sum;
  longint loop_count;

  function automatic entry_t next_entry();
    entry_t entry;
    entry.epoch = epoch;
    entry.data = {$urandom, $urandom};
    if (replay_left == 0 && ($urandom % 1000) < 10 * replay_percent) begin
      replay_left = 1 + $urandom % 20;
      replay_seq = release_seq - 8'(replay_left);
    end
    // rejected replay requests come alone or in runs, and a run holds results back
    if (replay_left == 0 && error_left == 0 && ($urandom % 1000) < 10 * error_percent) begin
      error_left = ($urandom % 4) == 0 ? 4 + $urandom % 8 : 1;
    end
    if (error_left != 0) begin
      error_left--;
      entry.kind = 2'd2;
      entry.seq = 8'($urandom);
      entry.data = '0;
    end else if (replay_left != 0) begin
      entry.kind = 2'd1;
      entry.seq = replay_seq;
      replay_seq++;
      replay_left--;
    end else begin
      entry.kind = 2'd0;
      entry.seq = release_seq;
      release_seq++;
    end
    return entry;
  endfunction

  always @(posedge core_clk) begin
    entry_t entry;
    int returned;
    bit offered;

    if (fifo_core_rst && !fifo_core_rst_q) begin
      epoch++;
    end
    fifo_core_rst_q <= fifo_core_rst;

    if (!fifo_core_rst && $isunknown(freed)) fail("unknown freed count");

    // the count of free entries, reloaded while the transmit side is not ready
    returned = freed_line.size() >= freed_delay ? freed_line.pop_front() : 0;
    freed_line.push_back(int'(freed));
    tx_ready_q <= !fifo_core_rst;
    core_cycle++;
    if (!tx_ready_q) begin
      room = DEPTH;
      write_line.delete();
      release_times.delete();
    end else begin
      room += returned;
      // cycles from the release that took an entry to the cycle that sees it free again
      repeat (returned) begin
        if (release_times.size() != 0) begin
          longint loop;
          loop = core_cycle - release_times.pop_front();
          if (measuring) begin
            if (loop < loop_min) loop_min = loop;
            if (loop > loop_max) loop_max = loop;
            loop_sum += loop;
            loop_count++;
          end
        end
      end
      if (room > DEPTH) begin
        fail($sformatf("free count %0d above the FIFO depth", room));
      end
    end

    offered = tx_ready_q && ($urandom % 100) < load_percent;
    if (measuring && offered) begin
      offered_cycles++;
    end
    entry.kind = 2'd3;
    if (offered && room > 0) begin
      entry = next_entry();
      room--;
      release_times.push_back(core_cycle);
      if (measuring) begin
        released_count++;
      end
    end
    write_line.push_back(entry);

    // the entry at the end of the line meets the FIFO write port
    wr_valid <= 1'b0;
    if (write_line.size() >= write_delay) begin
      entry = write_line.pop_front();
      if (entry.kind != 2'd3) begin
        wr_valid <= 1'b1;
        wr_kind <= entry.kind;
        wr_seq <= entry.seq;
        wr_data <= entry.data;
      end
    end

    if (wr_valid && !fifo_core_rst) begin
      entry.kind = wr_kind;
      entry.seq = wr_seq;
      entry.data = wr_data;
      entry.epoch = epoch;
      expected.push_back(entry);
      if (wr_kind == 2'd1) replayed_written++;
      if (wr_kind == 2'd2) errors_written++;
    end
  end

  // credit and status inputs on the transmit side
  logic [31:0] credit_history [8];
  logic aligned_history [8];
  bit credits_frozen = 1'b0;

  always @(posedge tx_clk) begin
    if (!credits_frozen && ($urandom % 100) < 3) begin
      tx_released <= tx_released + 16'($urandom % 5);
      if (($urandom % 4) == 0) begin
        tx_next_seq <= tx_next_seq + 8'd1;
      end
      if (($urandom % 4) == 1 && tx_taken != tx_next_seq) begin
        tx_taken <= tx_taken + 8'd1;
      end
    end
    if (($urandom % 2000) == 0) begin
      rx_aligned <= !rx_aligned;
    end
    for (int i = 7; i > 0; i--) begin
      credit_history[i] <= credit_history[i-1];
      aligned_history[i] <= aligned_history[i-1];
    end
    credit_history[0] <= {tx_released, tx_next_seq, tx_taken};
    aligned_history[0] <= rx_aligned;
  end

  // bit-serial burst CRC
  function automatic logic [23:0] crc_update(logic [23:0] crc, logic [127:0] beat);
    logic feedback;
    for (int i = 127; i >= 0; i--) begin
      feedback = crc[23] ^ beat[i];
      crc = {crc[22:0], 1'b0};
      if (feedback) crc = crc ^ POLY;
    end
    return crc;
  endfunction

  // lane decoder
  typedef enum {OUTSIDE, IN_DATA, AT_END} decode_t;

  decode_t state = OUTSIDE;
  logic [127:0] beat;
  logic [4:0] avail_at_load = '0;
  logic ready_at_load = 1'b0;
  logic reset_at_load = 1'b1;
  logic fifo_reset_at_load = 1'b1;
  logic rate_at_load = 1'b0;
  logic rate_before_load = 1'b0;
  logic [23:0] crc;
  int burst_kind;
  int burst_count;
  int burst_seq;
  int burst_avail;
  int data_left;
  bit cut_allowed;
  entry_t received [$];
  int aligns_since_reset = 0;
  int since_align = 0;
  bit align_tracked = 1'b0;
  int since_credit = 0;
  int credit_age = 0;
  int bursts_forced = 0;
  bit credit_tracked = 1'b0;
  logic [31:0] credit_last;
  bit credit_known = 1'b0;
  int tx_reset_count = 0;
  int core_reset_count = 0;
  logic pack_rst_q = 1'b1;
  logic core_ready_q = 1'b0;
  int tx_edges = 0;
  int rate_restarts = 0;
  int restarts_in_burst = 0;
  int restarts_waiting = 0;
  bit rate_edge = 1'b0;
  int clock_switches = 0;
  int switches_at_load = 0;
  int switches_before_load = 0;
  bit new_rate_watch = 1'b0;
  int new_rate_aligns = 0;
  int credit_starts = 0;
  int credit_start_edge = 0;
  int switch_keepalives = 0;
  int switches_early = 0;

  // coverage and figures
  int bursts_full = 0;
  int bursts_odd = 0;
  int bursts_single = 0;
  int bursts_error = 0;
  int bursts_credit = 0;
  int bursts_keepalive = 0;
  int bursts_cut = 0;
  longint results_received = 0;
  longint replayed_received = 0;
  longint results_after_tx_reset = 0;
  longint results_after_core_reset = 0;
  longint entries_lost = 0;
  longint beats_total = 0;
  longint beats_data = 0;
  longint beats_waiting = 0;
  longint result_bursts = 0;

  function automatic bit continues(entry_t previous, entry_t entry);
    return previous.kind != 2'd2 && entry.kind != 2'd2 && entry.seq == previous.seq + 8'd1;
  endfunction

  // drops entries that a reset took, which are only those written before the latest reset
  function automatic void skip_lost(logic [1:0] kind, logic [7:0] seq, logic [63:0] data);
    while (expected.size() != 0 && expected[0].epoch < epoch
           && !((expected[0].kind == kind || (kind != 2'd2 && expected[0].kind != 2'd2))
                && expected[0].seq == seq && expected[0].data == data)) begin
      void'(expected.pop_front());
      entries_lost++;
    end
  endfunction

  function automatic void finish_burst();
    int expected_count;
    if (burst_kind == 0 && burst_count == 0) begin
      bursts_credit++;
      if (burst_avail != 0) bursts_keepalive++;
      return;
    end
    if (burst_kind == 1) begin
      bursts_error++;
      skip_lost(2'd2, 8'(burst_seq), '0);
      if (expected.size() == 0 || expected[0].kind != 2'd2 || expected[0].seq != 8'(burst_seq)) begin
        fail($sformatf("error burst for %0d does not match the next entry", burst_seq));
        return;
      end
      void'(expected.pop_front());
      return;
    end
    result_bursts++;
    if (burst_count == burst_max) bursts_full++;
    if (burst_count % 2 == 1) bursts_odd++;
    if (burst_count == 1) bursts_single++;
    skip_lost(2'd0, received[0].seq, received[0].data);
    if (expected.size() < burst_count) begin
      fail($sformatf("burst of %0d results with %0d entries written", burst_count, expected.size()));
      return;
    end
    // a burst takes every visible result that continues the run, up to burst_max
    expected_count = 1;
    while (expected_count < burst_avail && expected_count < burst_max && expected_count < expected.size()
           && continues(expected[expected_count-1], expected[expected_count])) begin
      expected_count++;
    end
    if (burst_count != expected_count) begin
      fail($sformatf("burst of %0d results where %0d were visible in sequence (%0d visible)",
                     burst_count, expected_count, burst_avail));
    end
    for (int j = 0; j < burst_count; j++) begin
      if (expected[0].kind == 2'd2 || received[j].seq != expected[0].seq || received[j].data != expected[0].data) begin
        fail($sformatf("result %0d of burst: seq %0d data %h, expected kind %0d seq %0d data %h",
                       j, received[j].seq, received[j].data, expected[0].kind, expected[0].seq, expected[0].data));
        return;
      end
      if (expected[0].kind == 2'd1) replayed_received++;
      void'(expected.pop_front());
      results_received++;
      if (tx_reset_count != 0) results_after_tx_reset++;
      if (core_reset_count != 0) results_after_core_reset++;
    end
  endfunction

  function automatic bit credit_recent(logic [31:0] word);
    for (int i = 1; i < 6; i++) begin
      if (credit_history[i] == word) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit aligned_recent(logic value);
    for (int i = 1; i < 7; i++) begin
      if (aligned_history[i] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void outside_beat();
    bit waiting;
    waiting = ready_at_load && avail_at_load != 0;
    // the packer takes a new rate between bursts with an alignment beat
    if (rate_edge && beat != {4{ALIGN}}) fail($sformatf("beat %h at the edge that took a new rate", beat));
    if (beat == {4{IDLE}}) begin
      if (waiting) fail("idle beat while a result waited");
      // the choice took the credit word registered one edge before the load
      if (ready_at_load && aligns_since_reset >= 4 && !credit_known) begin
        fail("idle beat while no credit word was sent since a reset");
      end else if (ready_at_load && aligns_since_reset >= 4 && credit_history[1] != credit_last) begin
        fail("idle beat while the credit word had changed");
      end
      since_align++;
    end else if (beat == {4{ALIGN}}) begin
      if (waiting && aligns_since_reset >= 4 && !rate_edge && since_align < align_interval - burst_beats) begin
        fail($sformatf("alignment beat %0d beats after the last one while a result waited", since_align + 1));
      end
      aligns_since_reset++;
      since_align = 0;
      align_tracked = 1'b1;
      if (new_rate_watch) new_rate_aligns++;
    end else if (beat[31:24] == 8'hFB) begin
      if (!ready_at_load) fail("burst while the core side was in reset");
      if (aligns_since_reset < 4) fail($sformatf("burst after %0d alignment beats", aligns_since_reset));
      if (beat[23:20] != 4'h0 || beat[19:16] > 4'h1) fail($sformatf("start word %h", beat[31:0]));
      if (!credit_recent(beat[63:32])) fail($sformatf("credit word %h", beat[63:32]));
      if (beat[95:65] != '0 || !aligned_recent(beat[64])) fail($sformatf("status word %h", beat[95:64]));
      if (beat[127:96] != '0) fail("lane 3 of a start beat is not zero");
      burst_kind = int'(beat[19:16]);
      burst_count = int'(beat[15:8]);
      burst_seq = int'(beat[7:0]);
      burst_avail = int'(avail_at_load);
      if (burst_count > burst_max || (burst_kind == 1 && burst_count != 0)) begin
        fail($sformatf("burst of kind %0d with count %0d", burst_kind, burst_count));
      end
      // first burst that starts on the new clock
      if (new_rate_watch) begin
        if (new_rate_aligns < 4) begin
          fail($sformatf("burst at the new rate after %0d alignment beats at that rate", new_rate_aligns));
          switches_early++;
        end
        if (burst_kind == 0 && burst_count == 0 && credit_age - 1 >= KEEPALIVE_AGE) switch_keepalives++;
        new_rate_watch = 1'b0;
      end
      if (burst_kind == 0 && burst_count == 0) begin
        credit_starts++;
        credit_start_edge = tx_edges;
      end
      // the packer's credit age at the edge that chose this burst
      if (burst_kind == 0 && burst_count == 0) begin
        if (ready_at_load && burst_avail != 0 && credit_age - 1 < KEEPALIVE_AGE)
          fail($sformatf("credit burst %0d beats after the last one while a result waited", credit_age - 1));
        if (credit_age - 1 >= KEEPALIVE_AGE) bursts_forced++;
        credit_age = 0;
      end else if (credit_age - 1 >= KEEPALIVE_AGE) begin
        fail($sformatf("result burst %0d beats after the last credit burst", credit_age - 1));
      end
      if (burst_kind == 0 && burst_count == 0) begin
        if (credit_tracked && since_credit >= KEEPALIVE_BEATS) fail($sformatf("credit bursts %0d beats apart", since_credit + 1));
        since_credit = 0;
        credit_tracked = 1'b1;
      end else begin
        since_credit++;
      end
      credit_last = beat[63:32];
      credit_known = 1'b1;
      crc = crc_update(INIT, beat);
      received.delete();
      cut_allowed = 1'b0;
      data_left = (burst_count + 1) / 2;
      state = data_left != 0 ? IN_DATA : AT_END;
      since_align++;
      return;
    end else begin
      fail($sformatf("unknown beat %h", beat));
      since_align++;
    end
    since_credit++;
  endfunction

  // A burst stopped by the FIFO reset can show its idle beat while core_ready is still 1.
  // That beat comes from the stop, not from the choice between bursts, so it is only counted.
  function automatic void cut_beat();
    bursts_cut++;
    state = OUTSIDE;
    since_align++;
    since_credit++;
  endfunction

  always @(posedge tx_clk) begin
    entry_t entry;
    beat = {tx_lane3, tx_lane2, tx_lane1, tx_lane0};

    if (pack_rst && !pack_rst_q) tx_reset_count++;
    if (!core_ready && core_ready_q) core_reset_count++;
    pack_rst_q <= pack_rst;
    core_ready_q <= core_ready;

    tx_edges++;
    if (tx_edges >= 2 && ($isunknown(beat) || (!fifo_tx_rst && $isunknown(rd_pop)))) begin
      fail("unknown value on the lanes or the pop");
    end
    if (tx_edges < 2) begin
      // the lanes hold no reset value before the first edge
    end else if (reset_at_load) begin
      if (beat != {4{IDLE}}) fail($sformatf("beat %h during the transmit reset", beat));
      if (state != OUTSIDE) bursts_cut++;
      state = OUTSIDE;
      aligns_since_reset = 0;
      since_align = 0;
      align_tracked = 1'b0;
      since_credit = 0;
      credit_tracked = 1'b0;
      credit_known = 1'b0;
      credit_age = 0;
      new_rate_watch = 1'b0;
    end else begin
      beats_total++;
      credit_age++;
      if (ready_at_load && avail_at_load != 0) beats_waiting++;
      if (!ready_at_load || fifo_reset_at_load) begin
        cut_allowed = 1'b1;
      end
      if (!ready_at_load) begin
        credit_tracked = 1'b0;
        credit_known = 1'b0;
      end

      // The packer loads an alignment beat at the edge where its rate input first differs
      // from its copy, unless a burst is under way, and 4 more come before the next burst.
      rate_edge = rate_at_load != rate_before_load;
      if (rate_edge) begin
        rate_restarts++;
        if (state != OUTSIDE) restarts_in_burst++;
        if (ready_at_load && avail_at_load != 0) restarts_waiting++;
      end

      // beats from the first edge of the new clock on, where a burst under way may still end
      if (switches_at_load != switches_before_load) begin
        new_rate_watch = 1'b1;
        new_rate_aligns = 0;
      end

      case (state)
        OUTSIDE: outside_beat();
        IN_DATA: begin
          // only a core reset may cut a burst short, and the cut shows as idle beats
          if (cut_allowed && beat == {4{IDLE}}) begin
            cut_beat();
          end else begin
            beats_data++;
            since_align++;
            since_credit++;
            crc = crc_update(crc, beat);
            entry.epoch = epoch;
            entry.kind = 2'd0;
            entry.seq = 8'(burst_seq + received.size());
            entry.data = beat[63:0];
            received.push_back(entry);
            if (received.size() < burst_count) begin
              entry.seq = 8'(burst_seq + received.size());
              entry.data = beat[127:64];
              received.push_back(entry);
            end else if (beat[127:64] != '0) begin
              fail("lanes 2 and 3 of the last beat of an odd burst are not zero");
            end
            data_left--;
            if (data_left == 0) state = AT_END;
          end
        end
        default: begin
          if (beat[31:24] == 8'hFD && beat[127:32] == '0 && beat[23:0] == crc) begin
            since_align++;
            since_credit++;
            // the host takes every burst that ends well, so its results must be right
            state = OUTSIDE;
            finish_burst();
          end else if (cut_allowed && beat == {4{IDLE}}) begin
            cut_beat();
          end else begin
            fail($sformatf("end beat %h, CRC %h expected", beat, crc));
            state = OUTSIDE;
          end
        end
      endcase
      if (align_tracked && since_align >= align_interval) begin
        fail($sformatf("%0d beats without an alignment beat", since_align));
        since_align = 0;
      end
      if (credit_tracked && since_credit >= KEEPALIVE_BEATS) begin
        fail($sformatf("%0d beats without a credit burst", since_credit));
        since_credit = 0;
      end
      if (rate_edge) aligns_since_reset = 0;
    end

    avail_at_load <= rd_avail;
    ready_at_load <= core_ready;
    reset_at_load <= pack_rst;
    fifo_reset_at_load <= fifo_tx_rst;
    rate_at_load <= pack_rate;
    rate_before_load <= rate_at_load;
    switches_at_load <= clock_switches;
    switches_before_load <= switches_at_load;
  end

  // schedule
  task automatic core_cycles(int count);
    repeat (count * scale) @(posedge core_clk);
  endtask

  // The multiplexer's switch, entered just after a falling edge: the clock stays low after
  // the old clock's last pulse, the enable changes, and the new clock starts at least 1.5 of
  // its own periods later.
  task automatic rate_switch();
    tx_hold = 1'b1;
    #(1 + $urandom % 100);
    half_rate = !half_rate;
    tx_half = half_rate ? 2 * tx_half : tx_half / 2;
    clock_switches++;
    #(3 * tx_half + $urandom % (2 * tx_half));
    tx_hold = 1'b0;
  endtask

  task automatic measure(int cycles, string label);
    longint offered_before;
    longint released_before;
    longint beats_before;
    longint data_before;
    longint results_before;
    longint bursts_before;
    loop_min = 1000;
    loop_max = 0;
    loop_sum = 0;
    loop_count = 0;
    offered_before = offered_cycles;
    released_before = released_count;
    beats_before = beats_total;
    data_before = beats_data;
    results_before = results_received;
    bursts_before = result_bursts;
    measuring = 1'b1;
    core_cycles(cycles);
    measuring = 1'b0;
    $display("tx_pack: %s: %0d releases in %0d offered core cycles (%.2f%%), %0d data beats in %0d beats",
             label, released_count - released_before, offered_cycles - offered_before,
             100.0 * real'(released_count - released_before) / real'(offered_cycles - offered_before),
             beats_data - data_before, beats_total - beats_before);
    $display("tx_pack: %s: release loop %0d to %0d core cycles, mean %.2f",
             label, loop_min, loop_max, real'(loop_sum) / real'(loop_count));
    $display("tx_pack: %s: %0d results in %0d result bursts, %.2f results a beat",
             label, results_received - results_before, result_bursts - bursts_before,
             real'(results_received - results_before) / real'(beats_total - beats_before));
  endtask

  initial begin
    core_cycles(20);
    core_pin = 1'b0;
    tx_pin = 1'b0;

    // full load, then sparse traffic with idle links
    core_cycles(500);
    measure(6000, "full load");
    replay_percent = 2;
    error_percent = 1;
    core_cycles(3000);

    // transmit clock at a quarter of its rate, so the FIFO backs up and bursts reach burst_max
    replay_percent = 0;
    tx_half = 4 * tx_half;
    core_cycles(500);
    measure(3000, "full load, transmit clock slowed four times");
    tx_half = tx_half / 4;
    replay_percent = 2;
    error_percent = 1;
    core_cycles(500);
    // transmit clock held while the FIFO fills, so the next burst finds DEPTH results waiting
    replay_percent = 0;
    error_percent = 0;
    repeat (2) begin
      int full_before;
      load_percent = 0;
      core_cycles(400);
      replay_left = 0;
      error_left = 0;
      tx_hold = 1'b1;
      load_percent = 100;
      core_cycles(60);
      full_before = bursts_full;
      tx_hold = 1'b0;
      core_cycles(100);
      if (bursts_full == full_before) fail("no burst of burst_max results after the held transmit clock");
    end
    replay_percent = 2;
    error_percent = 1;

    load_percent = 5;
    core_cycles(3000);
    load_percent = 0;
    core_cycles(1000);

    // transmit reset in the middle of traffic
    load_percent = 100;
    core_cycles(700 + $urandom % 50);
    @(posedge tx_clk);
    #(1 + $urandom % 300);
    tx_pin = 1'b1;
    repeat (5 + $urandom % 20) @(posedge tx_clk);
    tx_pin = 1'b0;
    replay_percent = 0;
    error_percent = 0;
    core_cycles(500);
    measure(3000, "full load after a transmit reset");
    replay_percent = 2;
    error_percent = 1;

    // core resets in the middle of traffic, each at another point of a burst
    repeat (CORE_RESETS) begin
      core_cycles(300 + $urandom % 50);
      #(1 + $urandom % 300);
      core_pin = 1'b1;
      core_cycles(5 + $urandom % 20);
      core_pin = 1'b0;
    end
    core_cycles(1500);
    load_percent = 30;
    core_cycles(2000);

    // rate changes on an idle link as a keepalive credit burst falls due
    // The packer forces a credit burst at the edge 240 beats after the one that loaded the
    // last credit burst's start, so the new clock starts 0 to 7 beats before that edge.
    load_percent = 0;
    core_cycles(400);
    credits_frozen = 1'b1;
    repeat (20) @(posedge tx_clk);
    begin
      int keepalives_before;
      int early_before;
      int starts;
      keepalives_before = switch_keepalives;
      early_before = switches_early;
      repeat (KEEPALIVE_CHANGES) begin
        int last_edge;
        starts = credit_starts;
        while (credit_starts == starts) @(negedge tx_clk);
        last_edge = credit_start_edge + 238 - int'($urandom % 8);
        while (tx_edges < last_edge) @(negedge tx_clk);
        rate_switch();
      end
      starts = credit_starts;
      while (credit_starts == starts) @(negedge tx_clk);
      if (switch_keepalives - keepalives_before != KEEPALIVE_CHANGES) begin
        fail($sformatf("%0d of %0d rate changes on an idle link were followed by a forced credit burst",
                       switch_keepalives - keepalives_before, KEEPALIVE_CHANGES));
      end
      $display("tx_pack: %0d rate changes on an idle link, %0d followed by a forced credit burst, %0d by a burst before 4 alignment beats",
               KEEPALIVE_CHANGES, switch_keepalives - keepalives_before, switches_early - early_before);
    end
    credits_frozen = 1'b0;

    // rate select changes under load, the transmit clock following at half or full period
    // Retrain stops traffic first, but a burst under way must still end whole, and four
    // alignment beats must still come before the next one.
    load_percent = 100;
    repeat (RATE_CHANGES) begin
      core_cycles(40 + $urandom % 200);
      @(negedge tx_clk);
      rate_switch();
    end
    load_percent = 30;
    core_cycles(1000);

    // drain
    load_percent = 0;
    core_cycles(400);
    repeat (400) @(posedge tx_clk);

    if (expected.size() != 0) fail($sformatf("%0d entries written but never sent", expected.size()));
    if (room != DEPTH) fail($sformatf("free count %0d after the drain", room));
    if (bursts_full == 0) fail("no burst of burst_max results");
    if (bursts_odd == 0 || bursts_single == 0) fail("no odd or single-result burst");
    if (bursts_error == 0 || errors_written == 0) fail("no error burst");
    if (bursts_credit == 0 || bursts_keepalive == 0) fail("no credit burst, or none while results waited");
    if (replayed_received == 0) fail("no replayed result");
    if (tx_reset_count != 1 || core_reset_count != CORE_RESETS) fail("resets not seen");
    if (results_after_tx_reset < 200 || results_after_core_reset < 200) fail("too few results after the resets");
    if (rate_restarts != RATE_CHANGES + KEEPALIVE_CHANGES || restarts_in_burst == 0 || restarts_waiting == 0) begin
      fail($sformatf("%0d rate changes seen, %0d inside a burst, %0d with a result waiting",
                     rate_restarts, restarts_in_burst, restarts_waiting));
    end
    $display("tx_pack: %0d results (%0d replayed), bursts: %0d full, %0d odd, %0d error, %0d credit (%0d while results waited), %0d cut, %0d entries lost to resets",
             results_received, replayed_received, bursts_full, bursts_odd, bursts_error, bursts_credit,
             bursts_keepalive, bursts_cut, entries_lost);
    $display("tx_pack: %0d beats, %0d data beats, %0d beats with a result waiting", beats_total, beats_data, beats_waiting);
    $display("tx_pack: %0d rate changes, %0d inside a burst, %0d with a result waiting",
             rate_restarts, restarts_in_burst, restarts_waiting);
    if (errors == 0) begin
      $display("tx_pack: PASS");
    end else begin
      $display("tx_pack: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
