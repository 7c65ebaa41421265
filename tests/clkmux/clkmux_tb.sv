`timescale 1ps / 1fs

module clkmux_tb;

  localparam realtime FULL_PERIOD = 888.889;
  localparam realtime HALF_PERIOD = 1777.778;
  localparam realtime SCAN_PERIOD = 5000.0;
  localparam realtime MIN_PULSE = 444.444;
  localparam int SELECTS = 1000;
  localparam int SCAN_EVERY = 50;
  localparam int RESET_EVERY = 100;
  localparam int SETTLED_PERIODS = 4;

  // jitter only stretches a phase, so the sources themselves never go below MIN_PULSE
  localparam realtime JITTER_MIN = 0.001;
  localparam realtime JITTER_MAX = 4.0;

  // half_rate stays put for at least 16 core cycles, as at link retrain
  localparam realtime HOLD = 16 * FULL_PERIOD;

  localparam int NONE = 0;
  localparam int FULL = 1;
  localparam int HALF = 2;
  localparam int SCAN = 3;

  logic clk_full = 1'b0;
  logic clk_half = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic half_rate = 1'b0;
  logic scan_mode = 1'b0;
  logic clk_out;
  logic half_en;

`ifdef PLAIN_CLKMUX
  plain_clkmux u_dut (
`else
  lle_clkmux u_dut (
`endif
    .clk_full(clk_full),
    .clk_half(clk_half),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .half_rate(half_rate),
    .scan_mode(scan_mode),
`ifndef PLAIN_CLKMUX
    .half_en(half_en),
`endif
    .clk_out(clk_out)
  );

`ifdef PLAIN_CLKMUX
  assign half_en = 1'b0;
`endif

  // random numbers
  // each source and the stimulus draw from a stream of their own, seeded from +seed=N
  function automatic int base_seed();
    int value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    return value;
  endfunction

  function automatic real uniform(inout int state, input real low, input real high);
    int draw;
    draw = $random(state);
    return low + (high - low) * real'(draw & 32'h7fff_ffff) / 2147483648.0;
  endfunction

  function automatic realtime nominal(input int source);
    case (source)
      FULL: return FULL_PERIOD;
      HALF: return HALF_PERIOD;
      default: return SCAN_PERIOD;
    endcase
  endfunction

  function automatic string source_name(input int source);
    case (source)
      FULL: return "clk_full";
      HALF: return "clk_half";
      SCAN: return "scan_clk";
      default: return "no source";
    endcase
  endfunction

  // sources
  realtime full_rise = -1.0e9;
  realtime half_rise = -1.0e9;
  realtime scan_rise = -1.0e9;
  realtime scan_fall = -1.0e9;

  initial begin : full_source
    int state;
    state = base_seed() * 4 + 1;
    #(uniform(state, 0.0, FULL_PERIOD));
    forever begin
      full_rise = $realtime;
      clk_full = 1'b1;
      #(FULL_PERIOD / 2 + uniform(state, JITTER_MIN, JITTER_MAX));
      clk_full = 1'b0;
      #(FULL_PERIOD / 2 + uniform(state, JITTER_MIN, JITTER_MAX));
    end
  end

  initial begin : half_source
    int state;
    state = base_seed() * 4 + 2;
    #(uniform(state, 0.0, HALF_PERIOD));
    forever begin
      half_rise = $realtime;
      clk_half = 1'b1;
      #(HALF_PERIOD / 2 + uniform(state, JITTER_MIN, JITTER_MAX));
      clk_half = 1'b0;
      #(HALF_PERIOD / 2 + uniform(state, JITTER_MIN, JITTER_MAX));
    end
  end

  initial begin : scan_source
    int state;
    state = base_seed() * 4 + 3;
    #(uniform(state, 0.0, SCAN_PERIOD));
    forever begin
      scan_rise = $realtime;
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_fall = $realtime;
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
    end
  end

  // output monitor
  int failures = 0;
  int pulses = 0;
  int short_pulses = 0;
  int selects = 0;
  int scan_visits = 0;
  int reset_visits = 0;
  int settled_checks = 0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime slowest_switch = 0.0;
  realtime last_edge = 0.0;
  bit armed = 1'b0;
  bit edge_seen = 1'b0;
  bit in_reset = 1'b0;
  realtime release_time = 0.0;
  int out_source = NONE;
  event rose;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("%0.3f ps: error: %s", $realtime, message);
  endtask

  // The packer takes the half leg's enable as its rate. After the enable falls, the first
  // functional edge on clk_out must come at least 1.5 full-rate periods later, the bound
  // that stands in for timing on that path in the full mode.
  localparam realtime ENABLE_LEAD = 1.5 * FULL_PERIOD;
  realtime enable_fell = -1.0;
  realtime shortest_lead = 1.0e9;
  int enable_falls = 0;

  always @(negedge half_en) begin
    if (rst_n === 1'b1)
      enable_fell = $realtime;
  end

  always @(posedge clk_out) begin
    if (enable_fell >= 0.0) begin
      if (scan_mode === 1'b0 && rst_n === 1'b1) begin
        enable_falls++;
        if ($realtime - enable_fell < shortest_lead)
          shortest_lead = $realtime - enable_fell;
        if ($realtime - enable_fell < ENABLE_LEAD)
          fail($sformatf("clk_out rose %.3f ps after half_en fell, bound %.3f ps", $realtime - enable_fell, ENABLE_LEAD));
      end
      enable_fell = -1.0;
    end
  end

  // a pulse counts only when both its edges came after arming
  always @(clk_out) begin
    realtime width;
    width = $realtime - last_edge;
    last_edge = $realtime;
    if (armed && clk_out !== 1'b0 && clk_out !== 1'b1) begin
      fail($sformatf("clk_out is %b", clk_out));
    end else if (armed && edge_seen) begin
      pulses++;
      if (clk_out == 1'b0 && width < shortest_high)
        shortest_high = width;
      if (clk_out == 1'b1 && width < shortest_low)
        shortest_low = width;
      if (width < MIN_PULSE) begin
        short_pulses++;
        fail($sformatf("%s pulse of %.3f ps on clk_out", clk_out ? "low" : "high", width));
      end
    end
    edge_seen = armed;
  end

  always @(posedge clk_out) begin
    if ($realtime == full_rise)
      out_source = FULL;
    else if ($realtime == half_rise)
      out_source = HALF;
    else if ($realtime == scan_rise)
      out_source = SCAN;
    else
      out_source = NONE;
    if (armed && out_source == NONE)
      fail("clk_out rose with no source edge");
    if (in_reset)
      fail("clk_out rose in reset");
    -> rose;
  end

  // settle check
  // the first rising edge from the expected source must come within bound, and the
  // periods after it must be that source's
  task automatic expect_source(input int expected, input realtime start, input realtime bound);
    realtime previous;
    realtime period;
    @rose;
    while (out_source != expected && $realtime - start <= bound)
      @rose;
    if (out_source != expected) begin
      fail($sformatf("%s not on clk_out %.3f ps after the select", source_name(expected), $realtime - start));
      return;
    end
    if ($realtime - start > bound)
      fail($sformatf("%s reached clk_out after %.3f ps, bound %.3f ps", source_name(expected), $realtime - start, bound));
    if (expected != SCAN && $realtime - start > slowest_switch)
      slowest_switch = $realtime - start;
    previous = $realtime;
    repeat (SETTLED_PERIODS) begin
      @rose;
      period = $realtime - previous;
      previous = $realtime;
      if (out_source != expected || period < nominal(expected) - 0.01 || period > nominal(expected) + 2 * JITTER_MAX + 0.01)
        fail($sformatf("period %.3f ps from %s, expected %s", period, source_name(out_source), source_name(expected)));
    end
    settled_checks++;
  endtask

  function automatic realtime switch_bound(input int from, input int to);
    return 2 * nominal(from) + 2.5 * nominal(to) + 20 * JITTER_MAX;
  endfunction

  function automatic int selected();
    return half_rate ? HALF : FULL;
  endfunction

  // scan visits
  int stimulus_seed;

  task automatic visit_scan();
    bit quiet;
    realtime since_fall;
    // enter between output pulses while scan_clk is low, as the tester does
    quiet = 1'b0;
    while (!quiet) begin
      @(negedge clk_out);
      since_fall = $realtime - scan_fall;
      quiet = scan_clk == 1'b0 && since_fall >= 500.0 && since_fall <= SCAN_PERIOD / 2 - 900.0;
    end
    #(uniform(stimulus_seed, 0.0, 400.0));
    scan_mode = 1'b1;
    scan_visits++;
    expect_source(SCAN, $realtime, SCAN_PERIOD);

    // leave in the middle of a scan_clk low phase
    @(negedge scan_clk);
    #(uniform(stimulus_seed, 500.0, 2000.0));
    scan_mode = 1'b0;
    expect_source(selected(), $realtime, 2.5 * nominal(selected()) + 20 * JITTER_MAX);
  endtask

  // reset visits
  task automatic visit_reset();
    rst_n = 1'b0;
    reset_visits++;

    // a pulse under way ends normally, then clk_out stays low
    #(nominal(selected()) + 2 * JITTER_MAX);
    if (clk_out !== 1'b0)
      fail("clk_out is not low in reset");
    in_reset = 1'b1;
    #(uniform(stimulus_seed, 2000.0, 10000.0));
    in_reset = 1'b0;

    rst_n = 1'b1;
    release_time = $realtime;
    expect_source(selected(), $realtime, 2.5 * nominal(selected()) + 20 * JITTER_MAX);
  endtask

  task automatic finish_run();
    $display("clkmux: seed %0d, %0d selects, %0d scan visits, %0d reset visits, %0d settled checks, %0d pulses",
             base_seed(), selects, scan_visits, reset_visits, settled_checks, pulses);
    $display("clkmux: shortest high pulse %.3f ps, shortest low pulse %.3f ps, %0d pulses under %.3f ps",
             shortest_high, shortest_low, short_pulses, MIN_PULSE);
    $display("clkmux: slowest switch %.3f ps (%.2f core cycles)", slowest_switch, slowest_switch / FULL_PERIOD);
`ifndef PLAIN_CLKMUX
    $display("clkmux: %0d falls of half_en, first edge after them at least %.3f ps later", enable_falls, shortest_lead);
    if (enable_falls == 0)
      fail("half_en never fell outside reset and scan");
`endif
    if (failures == 0)
      $display("clkmux: PASS");
    else
      $error("clkmux: FAIL, %0d errors", failures);
    $finish;
  endtask

  // stimulus
  initial begin : stimulus
    realtime last_select;
    stimulus_seed = base_seed() * 4;
    half_rate = uniform(stimulus_seed, 0.0, 1.0) >= 0.5;
    #1.0;
    armed = 1'b1;
    #(uniform(stimulus_seed, 5000.0, 10000.0));
    rst_n = 1'b1;
    release_time = $realtime;
    expect_source(selected(), $realtime, 2.5 * nominal(selected()) + 20 * JITTER_MAX);
    last_select = $realtime;

    for (int select = 0; select < SELECTS; select++) begin
      if ($realtime < last_select + HOLD)
        #(last_select + HOLD - $realtime);
      #(uniform(stimulus_seed, 0.0, 20000.0));
      if (select % SCAN_EVERY == SCAN_EVERY / 2) begin
        visit_scan();
        #(uniform(stimulus_seed, 0.0, 5000.0));
      end
      if (select % RESET_EVERY == RESET_EVERY - 1) begin
        visit_reset();
        #(uniform(stimulus_seed, 0.0, 5000.0));
      end
      half_rate = !half_rate;
      selects++;
      last_select = $realtime;
      expect_source(selected(), last_select, switch_bound(half_rate ? FULL : HALF, selected()));
    end

    finish_run();
  end

  // a stopped output would leave the stimulus waiting forever
  initial begin : watchdog
    forever begin
      #(1000.0);
      if (armed && rst_n && $realtime - (last_edge > release_time ? last_edge : release_time) > 4 * SCAN_PERIOD) begin
        fail("clk_out stopped");
        finish_run();
      end
    end
  end

endmodule
