module rx_deskew_tb;
  import lle_pkg::*;

  parameter int DEPTH = 3;

  localparam int LANES = RX_LANES;
  // A beat leaves the deskew one edge after its latest lane is registered, because the
  // latest lane takes its word straight from the input register.
  localparam int LATENCY = 1;
  localparam int ERRORS_SHOWN = 20;
  // Idle beats after a partial beat, 1 to PARTIAL_GAP. The beat that drops the lock marks its
  // word and the older ones as no run start, so the next run locks however soon it follows.
  localparam int PARTIAL_GAP = 8;
  // split lock runs: r alignment beats, DEPTH - 1 - r idle beats, then 4 alignment beats
  localparam int SPLIT_RUNS = DEPTH - 2;

  typedef enum int {
    CHECK_NONE,
    CHECK_UNLOCKED,
    CHECK_DATA,
    CHECK_LOCKED,
    CHECK_AFTER_RESET,
    CHECK_AFTER_PARTIAL,
    CHECK_SPLIT_RESET,
    CHECK_SPLIT_PARTIAL,
    CHECK_RUN_END_EQUAL,
    CHECK_RUN_END_UNEQUAL
  } check_t;

  typedef int skew_t[LANES];

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [LANES*32-1:0] lanes = {LANES{IDLE_WORD}};
  logic [LANES*32-1:0] beat_data;
  logic [LANES-1:0] beat_align;
  logic beat_locked;

  lle_rx_deskew #(.DEPTH(DEPTH)) dut (
    .clk(clk),
    .rst(rst),
    .lanes(lanes),
    .beat_data(beat_data),
    .beat_align(beat_align),
    .beat_locked(beat_locked)
  );

  // host beats, indexed by the edge at which a lane without skew carries them
  logic [LANES*32-1:0] sent[$];
  check_t sent_check[$];
  string sent_case[$];

  string case_name;
  skew_t skew;
  int skew_max;
  logic [31:0] delay_line[LANES][DEPTH];
  int epoch_start;
  check_t epoch_check;
  int since_align;
  int errors;
  int first_locked[CHECK_AFTER_RESET:CHECK_RUN_END_UNEQUAL];
  int first_count[CHECK_AFTER_RESET:CHECK_RUN_END_UNEQUAL];
  int locked_checked;
  int unlocked_checked;
  int partials;
  int resets;
  int stale_resets;
  bit run_end_watch;
  bit run_end_partial;
  bit run_end_dropped;

  function automatic void error(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("rx_deskew: %s", message);
  endfunction

  function automatic int largest(skew_t values);
    int result;
    result = 0;
    foreach (values[lane]) if (values[lane] > result) result = values[lane];
    return result;
  endfunction

  function automatic int smallest(skew_t values);
    int result;
    result = DEPTH;
    foreach (values[lane]) if (values[lane] < result) result = values[lane];
    return result;
  endfunction

  function automatic string skew_text(skew_t values);
    string text;
    text = "skew";
    foreach (values[lane]) text = $sformatf("%s %0d", text, values[lane]);
    return text;
  endfunction

  // output of the edge just taken, against the host beat that it must carry
  function automatic void check_output(int edge_index);
    int n;
    check_t check;
    string where;
    n = edge_index - LATENCY - skew_max;
    check = n < epoch_start ? epoch_check : sent_check[n];
    where = $sformatf("edge %0d, beat %0d (%s)", edge_index, n, n < epoch_start ? case_name : sent_case[n]);

    if (run_end_watch) begin
      if (beat_locked === 1'b1 && |beat_align && !(&beat_align)) run_end_partial = 1'b1;
      if (run_end_partial && beat_locked === 1'b0) run_end_dropped = 1'b1;
    end

    if (check == CHECK_UNLOCKED) begin
      unlocked_checked++;
      if (beat_locked !== 1'b0) error($sformatf("%s: beat_locked %b, expected 0", where, beat_locked));
      return;
    end
    if (check == CHECK_NONE) return;

    if (check != CHECK_DATA) begin
      locked_checked++;
      if (check >= CHECK_AFTER_RESET) begin
        first_count[check]++;
        if (beat_locked === 1'b1) first_locked[check]++;
      end
      if (check >= CHECK_RUN_END_EQUAL) begin
        run_end_watch = 1'b0;
        if (!run_end_partial || !run_end_dropped) error($sformatf("%s: no partial beat dropped the lock before", where));
      end
      if (beat_locked !== 1'b1) begin
        error($sformatf("%s: beat_locked %b, expected 1%s", where, beat_locked,
                        check >= CHECK_AFTER_RESET ? " on the beat after the fourth alignment beat" : ""));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] expected;
      expected = sent[n][32*lane +: 32];
      if (beat_data[32*lane +: 32] !== expected || beat_align[lane] !== (expected == ALIGN_WORD)) begin
        error($sformatf("%s: lane %0d word %08h align %b, expected %08h align %b", where, lane,
                        beat_data[32*lane +: 32], beat_align[lane], expected, expected == ALIGN_WORD));
      end
    end
  endfunction

  // one edge: each lane carries the beat of its own skew ago
  task automatic step(logic [LANES*32-1:0] beat, check_t check, bit reset_edge = 1'b0);
    sent.push_back(beat);
    sent_check.push_back(check);
    sent_case.push_back(case_name);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = DEPTH - 1; k > 0; k--) delay_line[lane][k] = delay_line[lane][k-1];
      delay_line[lane][0] = beat[32*lane +: 32];
      lanes[32*lane +: 32] = delay_line[lane][skew[lane]];
    end
    rst = reset_edge;
    if (beat == {LANES{ALIGN_WORD}}) since_align = 0;
    else since_align++;
    #0.5;
    clk = 1'b1;
    #0.1;
    check_output(sent.size() - 1);
    #0.4;
    clk = 1'b0;
  endtask

  function automatic logic [31:0] data_word();
    logic [31:0] word;
    do word = $urandom; while (word == ALIGN_WORD);
    return word;
  endfunction

  function automatic logic [LANES*32-1:0] data_beat();
    logic [LANES*32-1:0] beat;
    for (int lane = 0; lane < LANES; lane++) beat[32*lane +: 32] = data_word();
    return beat;
  endfunction

  task automatic idle(int count, check_t check);
    repeat (count) step({LANES{IDLE_WORD}}, check);
  endtask

  task automatic align(int count, check_t check);
    repeat (count) step({LANES{ALIGN_WORD}}, check);
  endtask

  // The clock stops in reset, as the port's multiplexer holds it, and restarts with two
  // edges in reset. The host sends idle beats all the while, unless an alignment run began
  // lead beats before the first of these edges.
  task automatic link_reset(skew_t next_skew, string name, int lead = -1);
    #4;
    rst = 1'b1;
    skew = next_skew;
    skew_max = largest(skew);
    foreach (delay_line[lane, k]) delay_line[lane][k] = k < lead ? ALIGN_WORD : IDLE_WORD;
    case_name = {skew_text(skew), ", ", name};
    epoch_start = sent.size();
    epoch_check = lead < 0 ? CHECK_UNLOCKED : CHECK_NONE;
    resets++;
    #4;
    repeat (2) step({LANES{lead < 0 ? IDLE_WORD : ALIGN_WORD}}, epoch_check, 1'b1);
  endtask

  // exactly 4 alignment beats, and the beat right after them must be locked and deskewed
  task automatic lock_run(check_t check, string name);
    align(4, CHECK_NONE);
    case_name = {skew_text(skew), ", ", name};
    step(data_beat(), check);
    case_name = {skew_text(skew), ", traffic"};
  endtask

  // Two runs whose starts are DEPTH - 1 beats apart, so that a late lane shows the start of
  // the first in the cycle in which an early lane shows the start of the second.
  task automatic split_lock_run(int first_run, check_t check, string name);
    align(first_run, CHECK_NONE);
    idle(DEPTH - 1 - first_run, CHECK_NONE);
    lock_run(check, $sformatf("%s, %0d alignment beats and %0d idle beats before the run", name, first_run, DEPTH - 1 - first_run));
  endtask

  // Data, idle and alignment runs of 1 to 4 beats, at least one in every 64 beats. A run
  // starts 2 or more beats after the last one, so the first run after a lock run starts 6
  // or more beats after it. The deskew cannot pair the lanes of runs that start closer than
  // the skew between them, and the widest skew is 5 beats.
  task automatic traffic(int count);
    for (int b = 0; b < count; b++) begin
      int pick;
      pick = $urandom_range(99);
      if (since_align >= 2 && (pick < 8 || since_align >= 56)) align($urandom_range(1, 4), CHECK_LOCKED);
      else if (pick < 25) idle(1, CHECK_LOCKED);
      else step(data_beat(), CHECK_LOCKED);
    end
  endtask

  // The partial beat comes well after any alignment word, so that no lane's run start
  // from before it is still in the window when the next run arrives.
  task automatic partial_relock(int first_run = 0);
    logic [LANES*32-1:0] beat;
    logic [LANES-1:0] mask;
    while (since_align < 8) step(data_beat(), CHECK_LOCKED);
    mask = LANES'($urandom_range(1, 2**LANES - 2));
    beat = data_beat();
    for (int lane = 0; lane < LANES; lane++) if (mask[lane]) beat[32*lane +: 32] = ALIGN_WORD;
    case_name = $sformatf("%s, partial alignment beat on lanes %b", skew_text(skew), mask);
    step(beat, CHECK_DATA);
    partials++;
    idle($urandom_range(1, PARTIAL_GAP), CHECK_UNLOCKED);
    if (first_run == 0) lock_run(CHECK_AFTER_PARTIAL, $sformatf("relock after the partial alignment beat on lanes %b", mask));
    else split_lock_run(first_run, CHECK_SPLIT_PARTIAL, $sformatf("relock after the partial alignment beat on lanes %b", mask));
  endtask

  // A reset inside a run cuts the run short on the lanes that were already in it, so they
  // show a run start at the same word and the deskew locks with delays that do not match
  // the skew, all equal when the lead covers every lane. The end of that run is then a
  // partial beat, which drops the lock while the late lanes are still inside the run.
  task automatic run_end_relock(skew_t next_skew, int lead, int run, int gap, check_t check);
    string name;
    int latest;
    link_reset(next_skew, $sformatf("reset %0d beats into an alignment run", lead), lead);
    stale_resets++;
    latest = skew_max > lead ? skew_max - lead : 0;
    run_end_partial = 1'b0;
    run_end_dropped = 1'b0;
    run_end_watch = 1'b1;
    align(2 + latest + run, CHECK_NONE);
    idle(gap, CHECK_NONE);
    name = $sformatf("relock after a reset %0d beats into a run, its end %0d beats past the lock and %0d idle beats", lead, run, gap);
    lock_run(check, name);
  endtask

  // skews of 0 to DEPTH - 1: none, even, each lane latest alone or earliest alone, random,
  // and random sets of lanes late by DEPTH - 1
  skew_t patterns[$];

  function automatic void skew_patterns();
    skew_t values;
    foreach (values[lane]) values[lane] = 0;
    patterns.push_back(values);
    foreach (values[lane]) values[lane] = DEPTH - 1;
    patterns.push_back(values);
    for (int late = 0; late < LANES; late++) begin
      foreach (values[lane]) values[lane] = lane == late ? DEPTH - 1 : 0;
      patterns.push_back(values);
      foreach (values[lane]) values[lane] = lane == late ? 0 : DEPTH - 1;
      patterns.push_back(values);
    end
    repeat (40) begin
      foreach (values[lane]) values[lane] = $urandom_range(DEPTH - 1);
      values[$urandom_range(LANES - 1)] = 0;
      values[$urandom_range(LANES - 1)] = DEPTH - 1;
      patterns.push_back(values);
    end
    repeat (16) begin
      logic [LANES-1:0] late;
      late = LANES'($urandom_range(1, 2**LANES - 2));
      foreach (values[lane]) values[lane] = late[lane] ? DEPTH - 1 : 0;
      patterns.push_back(values);
    end
  endfunction

  int seed;
  int run_end_skews;
  int run_end_rounds[CHECK_RUN_END_EQUAL:CHECK_RUN_END_UNEQUAL];

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    foreach (skew[lane]) skew[lane] = 0;
    skew_max = 0;
    epoch_start = 0;
    epoch_check = CHECK_UNLOCKED;
    since_align = 0;
    skew_patterns();

    foreach (patterns[p]) begin
      int gap;
      int run;
      int low;
      int high;

      // a reset inside an alignment run every other time: the words and flags from before
      // it stay in the lane buffers while the clock is stopped
      run = p % 2 == 1 ? $urandom_range(1, 3) : 0;
      if (run > 0) begin
        align(run, CHECK_LOCKED);
        stale_resets++;
      end
      link_reset(patterns[p], "after reset");
      gap = $urandom_range(12, 28);
      idle(gap, CHECK_UNLOCKED);
      lock_run(CHECK_AFTER_RESET, $sformatf("lock after reset and %0d idle beats", gap));
      traffic($urandom_range(40, 80));
      partial_relock();
      traffic($urandom_range(20, 40));

      for (int first_run = 1; first_run <= SPLIT_RUNS; first_run++) begin
        link_reset(patterns[p], "after reset");
        gap = $urandom_range(12, 28);
        idle(gap, CHECK_UNLOCKED);
        split_lock_run(first_run, CHECK_SPLIT_RESET, $sformatf("lock after reset and %0d idle beats", gap));
        traffic($urandom_range(20, 40));
        partial_relock(first_run);
        traffic($urandom_range(10, 20));
      end

      // Lanes of unequal skew only. A lead of DEPTH - 1 covers every lane. A lead between
      // the smallest and the largest skew leaves the latest lanes their own start.
      low = smallest(patterns[p]);
      high = largest(patterns[p]);
      if (high > low) begin
        run_end_skews++;
        for (gap = 1; gap <= DEPTH; gap++) begin
          run_end_relock(patterns[p], DEPTH - 1, $urandom_range(3, 9), gap, CHECK_RUN_END_EQUAL);
          run_end_rounds[CHECK_RUN_END_EQUAL]++;
          traffic($urandom_range(10, 20));
          if (high - low >= 2) begin
            run_end_relock(patterns[p], $urandom_range(low + 1, high - 1), $urandom_range(3, 9), gap, CHECK_RUN_END_UNEQUAL);
            run_end_rounds[CHECK_RUN_END_UNEQUAL]++;
            traffic($urandom_range(10, 20));
          end
        end
      end
    end
    idle(DEPTH + 4, CHECK_LOCKED);

    $display("rx_deskew: DEPTH %0d, %0d skews, 1 to %0d idle beats after a partial beat, %0d resets (%0d inside alignment runs), %0d partial beats, %0d locked and %0d unlocked beats checked",
             DEPTH, patterns.size(), PARTIAL_GAP, resets, stale_resets, partials, locked_checked, unlocked_checked);
    $display("rx_deskew: beat after 4 alignment beats locked in %0d of %0d locks after reset, %0d of %0d relocks after a partial beat",
             first_locked[CHECK_AFTER_RESET], first_count[CHECK_AFTER_RESET],
             first_locked[CHECK_AFTER_PARTIAL], first_count[CHECK_AFTER_PARTIAL]);
    $display("rx_deskew: with an earlier run DEPTH - 1 beats before, locked in %0d of %0d locks after reset, %0d of %0d relocks after a partial beat",
             first_locked[CHECK_SPLIT_RESET], first_count[CHECK_SPLIT_RESET],
             first_locked[CHECK_SPLIT_PARTIAL], first_count[CHECK_SPLIT_PARTIAL]);
    $display("rx_deskew: after a reset inside a run, its end 3 to 9 beats past the lock and 1 to %0d idle beats, on %0d skews, locked in %0d of %0d relocks from equal delays, %0d of %0d from unequal delays",
             DEPTH, run_end_skews, first_locked[CHECK_RUN_END_EQUAL], first_count[CHECK_RUN_END_EQUAL],
             first_locked[CHECK_RUN_END_UNEQUAL], first_count[CHECK_RUN_END_UNEQUAL]);
    if (first_count[CHECK_AFTER_RESET] != patterns.size() || first_count[CHECK_AFTER_PARTIAL] != patterns.size() ||
        first_count[CHECK_SPLIT_RESET] != patterns.size() * SPLIT_RUNS ||
        first_count[CHECK_SPLIT_PARTIAL] != patterns.size() * SPLIT_RUNS ||
        first_count[CHECK_RUN_END_EQUAL] != run_end_rounds[CHECK_RUN_END_EQUAL] ||
        first_count[CHECK_RUN_END_UNEQUAL] != run_end_rounds[CHECK_RUN_END_UNEQUAL] ||
        run_end_rounds[CHECK_RUN_END_EQUAL] == 0)
      error("not every lock run was checked");
    if (errors == 0) begin
      $display("rx_deskew: PASS");
      $finish;
    end else begin
      $display("rx_deskew: FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

endmodule
