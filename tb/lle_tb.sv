module lle_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import lle_tb_pkg::*;

  string test_name;
  lle_rng rng;
  int core_ps;
  int port_ps[PORTS][2];
  int phase_ps[PORTS][4];
  int core_phase_ps;
  bit clocks_set = 0;
  longint budget_cycles;
  real lag_allowance = 4.0;
  int workload_latency_min = 40;
  int workload_latency_max = 40;

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic scan_mode = 0;
  wire scan_clk = scan_mode & core_clk;
  wire core_clk_pin = !scan_mode & core_clk;
  logic [3:0] rx_half_rate = '0;
  logic [3:0] tx_half_rate = '0;
  logic [3:0] rx_rst_n = '0;
  logic [3:0] tx_rst_n = '0;

  // a PHY transmit clock held high at the pins, and the PHY clock of each port's transmit rate
  logic [3:0] tx_clock_held = '0;
  wire [3:0] tx_phy_clock;

  wire [3:0] rx_clk_full;
  wire [3:0] rx_clk_half;
  wire [3:0] tx_clk_full;
  wire [3:0] tx_clk_half;
  wire [3:0][255:0] rx_bus;
  wire [3:0][127:0] tx_bus;
  wire [127:0] scan_out;

  wire [3:0] eng_req_valid;
  wire [3:0] eng_req_ready;
  wire [3:0][319:0] eng_req_data;
  wire [3:0][1:0] eng_req_port;
  wire [3:0] eng_rsp_valid;
  wire [3:0] eng_rsp_ready;
  wire [3:0][63:0] eng_rsp_data;
  wire [3:0][1:0] eng_rsp_port;
  wire [3:0][6:0] eng_rsp_ctx;
  wire [3:0] eng_rst_n;

  lle_top dut (
    .core_clk(core_clk_pin),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(128'd0),
    .scan_out(scan_out),
    .p0_rx_clk_full(rx_clk_full[0]),
    .p0_rx_clk_half(rx_clk_half[0]),
    .p0_rx_half_rate(rx_half_rate[0]),
    .p0_rx_rst_n(rx_rst_n[0]),
    .p0_tx_clk_full(tx_clk_full[0]),
    .p0_tx_clk_half(tx_clk_half[0]),
    .p0_tx_half_rate(tx_half_rate[0]),
    .p0_tx_rst_n(tx_rst_n[0]),
    .p0_rx_lane0(rx_bus[0][31:0]),
    .p0_rx_lane1(rx_bus[0][63:32]),
    .p0_rx_lane2(rx_bus[0][95:64]),
    .p0_rx_lane3(rx_bus[0][127:96]),
    .p0_rx_lane4(rx_bus[0][159:128]),
    .p0_rx_lane5(rx_bus[0][191:160]),
    .p0_rx_lane6(rx_bus[0][223:192]),
    .p0_rx_lane7(rx_bus[0][255:224]),
    .p0_tx_lane0(tx_bus[0][31:0]),
    .p0_tx_lane1(tx_bus[0][63:32]),
    .p0_tx_lane2(tx_bus[0][95:64]),
    .p0_tx_lane3(tx_bus[0][127:96]),
    .p1_rx_clk_full(rx_clk_full[1]),
    .p1_rx_clk_half(rx_clk_half[1]),
    .p1_rx_half_rate(rx_half_rate[1]),
    .p1_rx_rst_n(rx_rst_n[1]),
    .p1_tx_clk_full(tx_clk_full[1]),
    .p1_tx_clk_half(tx_clk_half[1]),
    .p1_tx_half_rate(tx_half_rate[1]),
    .p1_tx_rst_n(tx_rst_n[1]),
    .p1_rx_lane0(rx_bus[1][31:0]),
    .p1_rx_lane1(rx_bus[1][63:32]),
    .p1_rx_lane2(rx_bus[1][95:64]),
    .p1_rx_lane3(rx_bus[1][127:96]),
    .p1_rx_lane4(rx_bus[1][159:128]),
    .p1_rx_lane5(rx_bus[1][191:160]),
    .p1_rx_lane6(rx_bus[1][223:192]),
    .p1_rx_lane7(rx_bus[1][255:224]),
    .p1_tx_lane0(tx_bus[1][31:0]),
    .p1_tx_lane1(tx_bus[1][63:32]),
    .p1_tx_lane2(tx_bus[1][95:64]),
    .p1_tx_lane3(tx_bus[1][127:96]),
    .p2_rx_clk_full(rx_clk_full[2]),
    .p2_rx_clk_half(rx_clk_half[2]),
    .p2_rx_half_rate(rx_half_rate[2]),
    .p2_rx_rst_n(rx_rst_n[2]),
    .p2_tx_clk_full(tx_clk_full[2]),
    .p2_tx_clk_half(tx_clk_half[2]),
    .p2_tx_half_rate(tx_half_rate[2]),
    .p2_tx_rst_n(tx_rst_n[2]),
    .p2_rx_lane0(rx_bus[2][31:0]),
    .p2_rx_lane1(rx_bus[2][63:32]),
    .p2_rx_lane2(rx_bus[2][95:64]),
    .p2_rx_lane3(rx_bus[2][127:96]),
    .p2_rx_lane4(rx_bus[2][159:128]),
    .p2_rx_lane5(rx_bus[2][191:160]),
    .p2_rx_lane6(rx_bus[2][223:192]),
    .p2_rx_lane7(rx_bus[2][255:224]),
    .p2_tx_lane0(tx_bus[2][31:0]),
    .p2_tx_lane1(tx_bus[2][63:32]),
    .p2_tx_lane2(tx_bus[2][95:64]),
    .p2_tx_lane3(tx_bus[2][127:96]),
    .p3_rx_clk_full(rx_clk_full[3]),
    .p3_rx_clk_half(rx_clk_half[3]),
    .p3_rx_half_rate(rx_half_rate[3]),
    .p3_rx_rst_n(rx_rst_n[3]),
    .p3_tx_clk_full(tx_clk_full[3]),
    .p3_tx_clk_half(tx_clk_half[3]),
    .p3_tx_half_rate(tx_half_rate[3]),
    .p3_tx_rst_n(tx_rst_n[3]),
    .p3_rx_lane0(rx_bus[3][31:0]),
    .p3_rx_lane1(rx_bus[3][63:32]),
    .p3_rx_lane2(rx_bus[3][95:64]),
    .p3_rx_lane3(rx_bus[3][127:96]),
    .p3_rx_lane4(rx_bus[3][159:128]),
    .p3_rx_lane5(rx_bus[3][191:160]),
    .p3_rx_lane6(rx_bus[3][223:192]),
    .p3_rx_lane7(rx_bus[3][255:224]),
    .p3_tx_lane0(tx_bus[3][31:0]),
    .p3_tx_lane1(tx_bus[3][63:32]),
    .p3_tx_lane2(tx_bus[3][95:64]),
    .p3_tx_lane3(tx_bus[3][127:96]),
    .eng0_req_valid(eng_req_valid[0]),
    .eng0_req_ready(eng_req_ready[0]),
    .eng0_req_data(eng_req_data[0]),
    .eng0_req_port(eng_req_port[0]),
    .eng0_rsp_valid(eng_rsp_valid[0]),
    .eng0_rsp_ready(eng_rsp_ready[0]),
    .eng0_rsp_data(eng_rsp_data[0]),
    .eng0_rsp_port(eng_rsp_port[0]),
    .eng0_rsp_ctx(eng_rsp_ctx[0]),
    .eng0_rst_n(eng_rst_n[0]),
    .eng1_req_valid(eng_req_valid[1]),
    .eng1_req_ready(eng_req_ready[1]),
    .eng1_req_data(eng_req_data[1]),
    .eng1_req_port(eng_req_port[1]),
    .eng1_rsp_valid(eng_rsp_valid[1]),
    .eng1_rsp_ready(eng_rsp_ready[1]),
    .eng1_rsp_data(eng_rsp_data[1]),
    .eng1_rsp_port(eng_rsp_port[1]),
    .eng1_rsp_ctx(eng_rsp_ctx[1]),
    .eng1_rst_n(eng_rst_n[1]),
    .eng2_req_valid(eng_req_valid[2]),
    .eng2_req_ready(eng_req_ready[2]),
    .eng2_req_data(eng_req_data[2]),
    .eng2_req_port(eng_req_port[2]),
    .eng2_rsp_valid(eng_rsp_valid[2]),
    .eng2_rsp_ready(eng_rsp_ready[2]),
    .eng2_rsp_data(eng_rsp_data[2]),
    .eng2_rsp_port(eng_rsp_port[2]),
    .eng2_rsp_ctx(eng_rsp_ctx[2]),
    .eng2_rst_n(eng_rst_n[2]),
    .eng3_req_valid(eng_req_valid[3]),
    .eng3_req_ready(eng_req_ready[3]),
    .eng3_req_data(eng_req_data[3]),
    .eng3_req_port(eng_req_port[3]),
    .eng3_rsp_valid(eng_rsp_valid[3]),
    .eng3_rsp_ready(eng_rsp_ready[3]),
    .eng3_rsp_data(eng_rsp_data[3]),
    .eng3_rsp_port(eng_rsp_port[3]),
    .eng3_rsp_ctx(eng_rsp_ctx[3]),
    .eng3_rst_n(eng_rst_n[3])
  );

  // clocks
  initial begin
    wait (clocks_set);
    #(core_phase_ps / 1000.0);
    forever begin
      core_clk = 1;
      #((core_ps / 2) / 1000.0);
      core_clk = 0;
      #((core_ps - core_ps / 2) / 1000.0);
    end
  end

  always @(posedge core_clk) core_cycle++;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic clock[4] = '{0, 0, 0, 0};

    // rx full, rx half, tx full, tx half
    for (genvar c = 0; c < 4; c++) begin : g_clock
      initial begin
        int period;
        wait (clocks_set);
        period = (c % 2 == 0) ? port_ps[p][c / 2] : 2 * port_ps[p][c / 2];
        #(phase_ps[p][c] / 1000.0);
        forever begin
          clock[c] = 1;
          #((period / 2) / 1000.0);
          clock[c] = 0;
          #((period - period / 2) / 1000.0);
        end
      end
    end

    // in scan mode every clock of the block is scan_clk, and the link clocks at the pins stay low
    assign rx_clk_full[p] = !scan_mode & clock[0];
    assign rx_clk_half[p] = !scan_mode & clock[1];
    assign tx_clk_full[p] = !scan_mode & (clock[2] | tx_clock_held[p]);
    assign tx_clk_half[p] = !scan_mode & (clock[3] | tx_clock_held[p]);
    assign tx_phy_clock[p] = tx_half_rate[p] ? clock[3] : clock[2];

    lle_host #(.PORT(p)) u_host (
      .rx_clk_full(clock[0]),
      .rx_clk_half(clock[1]),
      .rx_half_rate(rx_half_rate[p]),
      .rx_rst_n(rx_rst_n[p]),
      .tx_clk_full(clock[2]),
      .tx_clk_half(clock[3]),
      .tx_half_rate(tx_half_rate[p]),
      .tx_rst_n(tx_rst_n[p]),
      .core_rst_n(core_rst_n),
      .rx_beat(rx_bus[p]),
      .tx_beat(tx_bus[p])
    );
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    lle_engine #(.ENGINE(e)) u_engine (
      .clk(core_clk),
      .rst_n(eng_rst_n[e]),
      .req_valid(eng_req_valid[e]),
      .req_ready(eng_req_ready[e]),
      .req_data(eng_req_data[e]),
      .req_port(eng_req_port[e]),
      .rsp_valid(eng_rsp_valid[e]),
      .rsp_ready(eng_rsp_ready[e]),
      .rsp_data(eng_rsp_data[e]),
      .rsp_port(eng_rsp_port[e]),
      .rsp_ctx(eng_rsp_ctx[e])
    );
  end

  // the top takes and offers nothing at the engines during core reset, and holds every
  // engine in reset from the second cycle of a core reset until a few cycles after it
  int reset_cycles = 0;
  int run_cycles = 0;
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      reset_cycles = 0;
      run_cycles++;
      if (run_cycles > 6 && eng_rst_n !== 4'hF)
        fail($sformatf("engine reset %b still low %0d cycles after the core reset", eng_rst_n, run_cycles));
    end else begin
      reset_cycles++;
      run_cycles = 0;
      core_reset_end = core_cycle;
      if (reset_cycles > 4 && (eng_req_valid != 0 || eng_rsp_ready != 0))
        fail($sformatf("engine request valid %b or result ready %b during core reset", eng_req_valid, eng_rsp_ready));
      if (reset_cycles > 1 && eng_rst_n !== 4'h0)
        fail($sformatf("engine reset %b not low in cycle %0d of a core reset", eng_rst_n, reset_cycles));
    end
  end

  // result bursts cut by a core reset
  // A burst with entries still to take stops at the first transmit edge after core_rst_n
  // falls, because the result FIFO shows none from then on. Only a last data beat, already
  // taken from the FIFO, may follow the fall.
  int cuts_seen[PORTS] = '{0, 0, 0, 0};

  for (genvar p = 0; p < PORTS; p++) begin : g_reset_cut
    int left = 0;
    int left_at_fall = 0;
    int rises = 0;
    bit watching = 0;

    always @(negedge core_rst_n) begin
      watching = tx_rst_n[p] && !scan_mode && clocks_set;
      rises = 0;
      left_at_fall = left;
    end

    always @(posedge tx_phy_clock[p]) if (watching) rises++;

    always @(negedge tx_phy_clock[p]) begin
      logic [127:0] beat;
      bit data;
      beat = tx_bus[p];
      data = left > 0 && beat != {4{IDLE_WORD}} && beat != {4{ALIGN_WORD}};
      if (data) left--;
      else if (beat[31:24] == START_BYTE && beat[19:16] == 4'd0) left = (int'(beat[15:8]) + 1) / 2;
      else left = 0;
      if (watching) begin
        if (rises == 0) begin
          left_at_fall = left;
        end else begin
          if (rises == 1 && left_at_fall > 1) cuts_seen[p]++;
          if (data && (rises > 1 || left_at_fall > 1))
            fail($sformatf("port %0d: result data beat on transmit edge %0d after the core reset began, %0d were still to come",
                           p, rises, left_at_fall));
          if (rises >= 6) watching = 0;
        end
      end
    end
  end

  // watchdog
  initial begin
    wait (clocks_set);
    while (core_cycle < budget_cycles) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) $display("%s", model[p].state());
    fail($sformatf("watchdog: %s did not finish within %0d core cycles", test_name, budget_cycles));
    $finish;
  end

  // sequencing tasks
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // whether a time in ps lies within two picoseconds of an edge of a clock
  function automatic bit near_edge(longint t, int phase, int period);
    longint offset;
    if (t < phase) return 0;
    offset = (t - phase) % period;
    return offset <= 2 || offset >= period - 2 || (offset >= period / 2 - 2 && offset <= period / 2 + 2);
  endfunction

  function automatic bit on_clock_edge(longint t);
    if (near_edge(t, core_phase_ps, core_ps)) return 1;
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < 4; c++)
        if (near_edge(t, phase_ps[p][c], (c % 2 == 0) ? port_ps[p][c / 2] : 2 * port_ps[p][c / 2])) return 1;
    return 0;
  endfunction

  // a random point inside the core cycle, for asynchronous events
  // The point is moved off every clock edge. A transmit reset released in the time step of
  // a core clock edge was seen to hide that edge from the bench's processes in Verilator.
  task automatic settle_within(int span_ps);
    realtime start;
    longint now;
    longint target;
    start = $realtime;
    now = longint'(start * 1000.0);
    target = now + rng.range(1, span_ps - 1);
    while (on_clock_edge(target)) target += 5;
    #((target - now) / 1000.0);
  endtask

  task automatic settle();
    settle_within(core_ps);
  endtask

  function automatic real port_period(int p, int tx);
    bit half;
    half = tx ? tx_half_rate[p] : rx_half_rate[p];
    return (half ? 2.0 : 1.0) * port_ps[p][tx] / 1000.0;
  endfunction

  task automatic power_on();
    cycles(40);
    settle();
    core_rst_n = 1;
    core_reset_on = 0;
    for (int p = 0; p < PORTS; p++) begin
      cycles(rng.range(0, 3));
      settle();
      tx_rst_n[p] = 1;
      cycles(rng.range(0, 3));
      settle();
      rx_rst_n[p] = 1;
    end
    cycles(60);
  endtask

  function automatic void config_op(int p, logic [3:0] kind, logic [15:0] address, logic [31:0] data);
    config_op_t op;
    op.kind = kind;
    op.address = address;
    op.data = data;
    op.length = host[p].junk_padding ? rng.range(2, 9) : 2;
    host[p].config_queue.push_back(op);
  endfunction

  function automatic void read_back(int p);
    config_op(p, TYPE_READ, REG_ID, 0);
    config_op(p, TYPE_READ, REG_SCRATCH, 0);
    config_op(p, TYPE_READ, reg_rx_cfg(p), 0);
    config_op(p, TYPE_READ, reg_tx_cfg(p), 0);
    config_op(p, TYPE_READ, reg_ctx_err(p), 0);
    config_op(p, TYPE_READ, reg_rsp_err(p), 0);
  endfunction

  function automatic bit port_quiet(int p);
    return host[p].idle() && model[p].quiet() && host[p].delivered == model[p].accepted();
  endfunction

  task automatic wait_quiet(logic [3:0] ports, int limit, string what);
    int waited;
    waited = 0;
    forever begin
      bit done;
      done = 1;
      for (int p = 0; p < PORTS; p++) if (ports[p] && !port_quiet(p)) done = 0;
      if (done) return;
      if (waited >= limit) begin
        for (int p = 0; p < PORTS; p++)
          if (ports[p])
            $display("%s; host sent %0d of %0d, delivered %0d, released %0d", model[p].state(),
                     host[p].send_count, host[p].new_count, host[p].delivered, host[p].released);
        fail($sformatf("%s: ports %b not quiet after %0d core cycles", what, ports, limit));
        return;
      end
      cycles(16);
      waited += 16;
    end
  endtask

  task automatic wait_for(int p, longint count, int limit, string what);
    int waited;
    waited = 0;
    while (model[p].accepted() < count) begin
      if (waited >= limit) begin
        fail($sformatf("%s: port %0d accepted %0d of %0d", what, p, model[p].accepted(), count));
        return;
      end
      cycles(8);
      waited += 8;
    end
  endtask

  task automatic readout(logic [3:0] ports);
    for (int p = 0; p < PORTS; p++) if (ports[p]) read_back(p);
    wait_quiet(ports, 3000, "register read-back");
  endtask

  function automatic void profile_full(int p);
    host[p].length_min = 7;
    host[p].length_max = 7;
    host[p].burst_beats_min = 8;
    host[p].burst_beats_max = 8;
  endfunction

  function automatic void profile_mixed(int p, bit junk);
    host[p].length_min = 2;
    host[p].length_max = 9;
    host[p].burst_beats_min = 1;
    host[p].burst_beats_max = 8;
    host[p].pad_percent = junk ? 12 : 0;
    host[p].junk_padding = junk;
    host[p].junk_beat_percent = junk ? 4 : 0;
    host[p].gap_beats_max = junk ? 3 : 0;
  endfunction

  function automatic void engines(int ready_percent, int latency_min, int latency_max);
    for (int e = 0; e < ENGINES; e++) begin
      engine[e].ready_percent = ready_percent;
      engine[e].latency_min = latency_min;
      engine[e].latency_max = latency_max;
    end
  endfunction

  function automatic void traffic(logic [3:0] ports, bit on);
    for (int p = 0; p < PORTS; p++) if (ports[p]) host[p].traffic_on = on;
  endfunction

  // requests per port cycle that bursts of a given size leave between alignment beats
  function automatic real framing_share(int align_limit, int data_beats = 8, int requests = 8);
    int since;
    int bursts;
    since = 0;
    bursts = 0;
    while (since + 11 < align_limit) begin
      since += data_beats + 2;
      bursts++;
    end
    return real'(requests * bursts) / (since + 1.0);
  endfunction

  // a burst of results held behind its first context, then released at once
  task automatic flood(int p, int count, output real duration);
    longint first;
    logic [6:0] ctx;
    real ready[$];
    real estimate[$];
    int waited;
    traffic(4'(1 << p), 0);
    wait_quiet(4'(1 << p), 4000, "before a held release");
    first = model[p].accepted();
    ctx = model[p].next_expected[6:0];
    hold_result[p][ctx] = 1;
    host[p].max_new = host[p].new_count + count;
    host[p].traffic_on = 1;
    wait_for(p, first + count, 4000, "held release");
    waited = 0;
    forever begin
      int taken;
      taken = 0;
      for (longint i = first + 1; i < first + count; i++) if (model[p].rec[i].taken) taken++;
      if (taken == count - 1) break;
      if (waited > 4000) begin
        fail($sformatf("port %0d: only %0d of %0d results taken behind the held one", p, taken, count - 1));
        break;
      end
      cycles(8);
      waited += 8;
    end
    cycles(24);
    hold_result[p][ctx] = 0;
    host[p].traffic_on = 0;
    host[p].max_new = -1;
    wait_quiet(4'(1 << p), 4000, "after a held release");
    model[p].release_estimate(model[p].release_lag() + lag_allowance, ready, estimate);
    duration = estimate[first + count - 1] - ready[first] + 1.0;
  endtask

  task automatic tx_reset(int p, int beats);
    settle();
    tx_rst_n[p] = 0;
    #(beats * port_period(p, 1));
    settle();
    host[p].tx_cfg = registers.tx_cfg[p];
    tx_rst_n[p] = 1;
  endtask

  task automatic rx_reset(int p, int beats);
    settle();
    rx_rst_n[p] = 0;
    #(beats * port_period(p, 0));
    settle();
    host[p].crc_check = registers.rx_cfg[p][0];
    rx_rst_n[p] = 1;
  endtask

  task automatic core_reset(int length);
    traffic(4'hF, 0);
    settle();
    core_rst_n = 0;
    core_reset_on = 1;
    epoch++;
    registers.reset();
    for (int p = 0; p < PORTS; p++) begin
      model[p].reset_epoch();
      host[p].clear_state();
      for (int c = 0; c < 128; c++) hold_result[p][c] = 0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      engine[e].stray_port.delete();
      engine[e].stray_ctx.delete();
    end
    cycles(4);
    for (int p = 0; p < PORTS; p++) host[p].poison = 1;
    cycles(length);
    for (int p = 0; p < PORTS; p++) host[p].poison = 0;
    cycles(24);
    settle();
    core_rst_n = 1;
    core_reset_on = 0;
  endtask

  function automatic void stray(int e, int p, logic [6:0] ctx);
    engine[e].stray_port.push_back(p);
    engine[e].stray_ctx.push_back(ctx);
  endfunction

  function automatic void replay(int p, logic [7:0] start, bit expect_error);
    replay_req_t r;
    r.start = start;
    r.expect_error = expect_error;
    host[p].replay_queue.push_back(r);
  endfunction

  function automatic void summary();
    for (int p = 0; p < PORTS; p++)
      note($sformatf("port %0d: %0d requests, %0d results, %0d result bursts, %0d credit bursts, %0d error bursts, largest burst %0d, alignment gap %0d, start gap %0d",
                     p, model[p].accepted(), model[p].results_seen, host[p].result_bursts, host[p].credit_bursts,
                     host[p].error_bursts, host[p].largest_burst, host[p].largest_gap_align, host[p].largest_gap_start));
    for (int e = 0; e < ENGINES; e++)
      note($sformatf("engine %0d: %0d requests, %0d results, offered %0d cycles, %0d of them not ready",
                     e, engine[e].requests, engine[e].results, engine[e].offer_cycles, engine[e].blocked_cycles));
  endfunction

  `include "cover/lle_cover.svh"

  // runs

  // The figures take the name's prefix, and only the request rate is checked without one:
  // the result rate under varied latency is set by the transmitter's burst sizes.
  task automatic run_workload(int latency_min, int latency_max, string prefix);
    realtime t0;
    realtime t1[PORTS];
    realtime stop;
    real request_rate;
    real result_rate;
    int waited;
    budget_cycles = 16000;
    for (int p = 0; p < PORTS; p++) profile_full(p);
    engines(100, latency_min, latency_max);
    note($sformatf("engines pipelined, latency %0d to %0d cycles, %0d host credits", latency_min, latency_max, host_credits));
    power_on();
    traffic(4'hF, 1);
    waited = 0;
    while (!(host[0].released > 0 && host[1].released > 0 && host[2].released > 0 && host[3].released > 0)) begin
      cycles(8);
      waited += 8;
      if (waited > 2000) begin
        fail("no credits returned");
        break;
      end
    end
    cycles(300);
    t0 = $realtime;
    stop = t0;
    for (int p = 0; p < PORTS; p++) begin
      t1[p] = t0 + 4096.0 * port_period(p, 0);
      if (t1[p] > stop) stop = t1[p];
    end
    #(stop - t0);
    traffic(4'hF, 0);
    wait_quiet(4'hF, 4000, "workload drain");
    readout(4'hF);

    request_rate = 1.0e9;
    result_rate = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      int arrivals;
      int releases;
      real head_valid;
      real lag;
      real request_pct;
      real result_pct;
      arrivals = model[p].engine_arrivals(t0, t1[p]);
      request_pct = 100.0 * arrivals / 4096.0 / framing_share(host[p].align_limit);
      lag = model[p].release_lag() + lag_allowance;
      result_pct = model[p].result_rate(lag, t0 / core_period_ns, t1[p] / core_period_ns, releases, head_valid);
      note($sformatf("port %0d: %0d requests in 4096 port cycles (%.2f%%), %0d releases in %.1f head-valid cycles (%.2f%%), lag %.1f",
                     p, arrivals, request_pct, releases, head_valid, result_pct, lag));
      note($sformatf("port %0d: %s", p, model[p].loop_report(t0, t1[p])));
      note($sformatf("port %0d: %0d bursts cut short by credits, %0d by the send window", p,
                     host[p].credit_limited, host[p].window_limited));
      if (request_pct < request_rate) request_rate = request_pct;
      if (result_pct < result_rate) result_rate = result_pct;
    end
    summary();
    $display("FIGURE %srequest_rate_pct %.2f", prefix, request_rate);
    $display("FIGURE %sresult_rate_pct %.2f", prefix, result_rate);
    if (request_rate < 99.0) fail($sformatf("request rate %.2f%% below 99%%", request_rate));
    if (prefix == "" && result_rate < 99.0) fail($sformatf("result rate %.2f%% below 99%%", result_rate));
  endtask

  task automatic run_mixed();
    int late_script[$];
    budget_cycles = 16000;
    late_script = '{8, 9, 9, 9, 9, 2, 2};
    for (int p = 0; p < PORTS; p++) begin
      profile_mixed(p, 1);
      host[p].config_percent = 5;
      for (int i = 0; i < 6; i++) config_op(p, TYPE_READ, i % 2 ? REG_ID : reg_tx_cfg(p), 0);
    end
    engines(80, 1, 12);
    power_on();
    traffic(4'hF, 1);
    for (int round = 0; round < 5; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        int script[$];
        script = '{2, 9, 9, 9, 2, 2, 2, 2, 2, 2, 2, 2, 9, 2, 9, 2, 8, 8, 3, 3, 7, 2, 7};
        foreach (script[i]) host[p].length_script.push_back(script[i]);
      end
      cycles(500);
    end

    // whole 8-beat bursts whose fifth request has its header on lane 7 and ends two beats on
    for (int p = 0; p < PORTS; p++) begin
      host[p].burst_beats_min = 8;
      host[p].pad_percent = 0;
      for (int i = 0; i < 6; i++) foreach (late_script[k]) host[p].length_script.push_back(late_script[k]);
    end
    cycles(600);
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "mixed drain");
    packing();
    readout(4'hF);
  endtask

  // Keys of 9 segments packed back to back put 4 requests in 5 data beats, the second
  // header in word 2 of the first request's second beat; keys of 8 segments put 7 in 8.
  // Every port must take them at the rate that the framing leaves.
  task automatic packing();
    int lengths[2];
    int beats[2];
    int per_burst[2];
    int mixed_script[$];
    lengths = '{9, 8};
    beats = '{5, 8};
    per_burst = '{4, 7};
    engines(100, 4, 4);
    for (int c = 0; c < 2; c++) begin
      realtime t0;
      for (int p = 0; p < PORTS; p++) begin
        profile_full(p);
        host[p].length_min = lengths[c];
        host[p].length_max = lengths[c];
        host[p].burst_beats_min = beats[c];
        host[p].burst_beats_max = beats[c];
        host[p].pad_percent = 0;
        host[p].junk_padding = 0;
        host[p].junk_beat_percent = 0;
        host[p].gap_beats_max = 0;
        host[p].config_percent = 0;
        host[p].pack_beats.delete();
        host[p].pack_requests.delete();
        host[p].pack_watch = 1;
      end
      traffic(4'hF, 1);
      cycles(300);
      t0 = $realtime;
      cycles(int'(1100.0 * port_period(0, 0) / core_period_ns));
      traffic(4'hF, 0);
      wait_quiet(4'hF, 4000, "packing");
      for (int p = 0; p < PORTS; p++) begin
        int arrivals;
        int short_bursts;
        real pct;
        host[p].pack_watch = 0;
        short_bursts = 0;
        foreach (host[p].pack_beats[i]) begin
          if (host[p].pack_beats[i] != beats[c]) short_bursts++;
          else if (host[p].pack_requests[i] != per_burst[c])
            fail($sformatf("port %0d: %0d requests of %0d segments in %0d data beats, expected %0d", p,
                           host[p].pack_requests[i], lengths[c], beats[c], per_burst[c]));
        end
        arrivals = model[p].engine_arrivals(t0, t0 + 1024.0 * port_period(p, 0));
        pct = 100.0 * arrivals / 1024.0 / framing_share(host[p].align_limit, beats[c], per_burst[c]);
        note($sformatf("port %0d: keys of %0d segments, %0d bursts of %0d data beats (%0d shorter), %0d requests in 1024 port cycles (%.2f%%)",
                       p, lengths[c], host[p].pack_beats.size(), beats[c], short_bursts, arrivals, pct));
        if (pct < 99.0) fail($sformatf("port %0d: keys of %0d segments taken at %.2f%% of the link rate", p, lengths[c], pct));
      end
    end

    // mixed lengths back to back in whole bursts
    mixed_script = '{9, 8, 9, 9, 8, 2, 9, 8, 8, 3, 9, 7, 9, 9, 9, 9, 8, 5, 8, 9};
    for (int p = 0; p < PORTS; p++) begin
      host[p].length_min = 2;
      host[p].length_max = 9;
      host[p].burst_beats_min = 8;
      host[p].burst_beats_max = 8;
      for (int i = 0; i < 4; i++) foreach (mixed_script[k]) host[p].length_script.push_back(mixed_script[(k + p) % mixed_script.size()]);
    end
    traffic(4'hF, 1);
    cycles(400);
    traffic(4'hF, 0);
    wait_quiet(4'hF, 4000, "mixed lengths");
  endtask

  task automatic run_halfrate();
    real duration;
    budget_cycles = 20000;
    rx_half_rate = 4'hF;
    tx_half_rate = 4'hF;
    for (int p = 0; p < PORTS; p++) profile_mixed(p, 0);
    engines(100, 1, 6);
    power_on();
    traffic(4'hF, 1);
    cycles(1500);

    // a backlog at half rate, where the transmitter is slower than release
    host[0].largest_burst = 0;
    flood(0, 48, duration);
    note($sformatf("port 0: largest burst %0d during a held release at half rate", host[0].largest_burst));
    traffic(4'h1, 1);

    // rate change at retrain on port 1
    traffic(4'h2, 0);
    wait_quiet(4'h2, 4000, "before the rate change");
    host[1].switching = 1;
    cycles(8);
    settle();
    rx_half_rate[1] = 0;
    settle();
    tx_half_rate[1] = 0;
    cycles(60);
    host[1].switching = 0;
    host[1].realign = 1;
    traffic(4'h2, 1);
    cycles(1500);
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "half-rate drain");
    readout(4'hF);
  endtask

  // transmit rate changes at retrain, with both PHY clocks running
  task automatic tx_leg_fall(int p, bit half);
    if (half) @(negedge tx_clk_half[p]);
    else @(negedge tx_clk_full[p]);
  endtask

  // The old clock launches a beat at each of its rising edges before its second falling edge
  // after the change, and the new clock from the rising edge after two of its own falling
  // edges from then. The multiplexer holds its output in between, and the lanes their last
  // beat. Each beat is taken once, at the falling edge after its launch, and the beat already
  // on the lanes at the change is not taken.
  task automatic aligns_before_burst(int p, bit half, output int aligns, output int beats);
    bit old_low;
    old_low = half ? !tx_clk_full[p] : !tx_clk_half[p];
    aligns = 0;
    beats = 0;
    for (int fall = 1; beats < 400; fall++) begin
      tx_leg_fall(p, fall <= 2 ? !half : half);
      if ((fall == 1 && !old_low) || fall == 3 || fall == 4) continue;
      beats++;
      if (tx_bus[p][31:24] == START_BYTE) return;
      if (tx_bus[p] == {4{ALIGN_WORD}}) aligns++;
    end
    fail($sformatf("port %0d: no burst in %0d beats after the transmit rate change", p, beats));
  endtask

  // A change just after a credit burst, so that no keepalive burst can start before the
  // packer sees the new rate.
  task automatic await_credit_burst(int p);
    for (int beats = 0; beats < 600; beats++) begin
      @(negedge tx_phy_clock[p]);
      if (tx_bus[p][31:24] == START_BYTE && tx_bus[p][19:8] == 0) begin
        repeat (rng.range(2, 40)) @(negedge tx_phy_clock[p]);
        return;
      end
    end
    fail($sformatf("port %0d: no credit burst in 600 beats on a quiet link", p));
  endtask

  task automatic tx_rate_change(int p);
    bit half;
    int aligns;
    int beats;
    traffic(4'(1 << p), 0);
    wait_quiet(4'(1 << p), 4000, "before a transmit rate change");
    await_credit_burst(p);
    settle();
    half = !tx_half_rate[p];
    host[p].switching = 1;
    tx_half_rate[p] = half;
    fork
      aligns_before_burst(p, half, aligns, beats);
      begin
        #16ns;
        host[p].switching = 0;
        traffic(4'(1 << p), 1);
      end
    join
    note($sformatf("port %0d: %0d alignment beats in %0d beats from the change to %s rate to the first burst",
                   p, aligns, beats, half ? "half" : "full"));
    if (aligns < 4)
      fail($sformatf("port %0d: first burst after a transmit rate change to %s rate after only %0d alignment beats",
                     p, half ? "half" : "full", aligns));
    cycles(rng.range(150, 300));
  endtask

  // beats still to come in the burst after this beat, given those left before it
  function automatic int burst_left(logic [127:0] beat, int left);
    if (left > 0) return left - 1;
    if (beat[31:24] != START_BYTE) return 0;
    return (beat[19:16] == 4'd0 ? (int'(beat[15:8]) + 1) / 2 : 0) + 1;
  endfunction

  // The beats launched by the old clock after the change, and a burst already under way at
  // the change, may end at the new rate. The first burst that starts at the new rate must
  // follow at least 4 alignment beats at that rate, counted after any such burst has ended.
  task automatic new_rate_aligns(int p, bit half, int left, output int aligns, output int exempt,
                                 output logic [127:0] first);
    bit old_low;
    int beats;
    old_low = half ? !tx_clk_full[p] : !tx_clk_half[p];
    aligns = 0;
    exempt = 0;
    beats = 0;
    for (int fall = 1; beats < 400; fall++) begin
      logic [127:0] beat;
      tx_leg_fall(p, fall <= 2 ? !half : half);
      if (fall == 3 || fall == 4) continue;
      beat = tx_bus[p];
      if (fall >= 5) beats++;
      if (left == 0 && beat[31:24] == START_BYTE) begin
        if (fall >= 5) begin
          first = beat;
          return;
        end
        if (fall == 2 || old_low) exempt++;
        aligns = 0;
      end else if (left == 0 && fall >= 5 && beat == {4{ALIGN_WORD}}) begin
        aligns++;
      end
      left = burst_left(beat, left);
    end
    first = '0;
    fail($sformatf("port %0d: no burst in %0d beats at the new rate", p, beats));
  endtask

  // Rate changes on a quiet port at a random point in the 8 beats ahead of the beat that takes
  // the next keepalive credit burst, where the packer also chooses its first beat at the new
  // rate. The packer forces that burst 240 beats after the last credit burst started.
  localparam int KEEPALIVE_BEATS = 240;
  localparam int KEEPALIVE_CHANGES = 10;

  int keepalive_bad[PORTS] = '{0, 0, 0, 0};

  // Beats are counted on the leg clocks alone, so that a count that goes on from the last
  // fall seen by new_rate_aligns cannot take that fall a second time.
  task automatic await_credit_start(int p);
    for (int beats = 0; beats < 600; beats++) begin
      tx_leg_fall(p, tx_half_rate[p]);
      if (tx_bus[p][31:24] == START_BYTE && tx_bus[p][19:8] == 0) return;
    end
    fail($sformatf("port %0d: no credit burst in 600 beats on a quiet link", p));
  endtask

  task automatic keepalive_rate_changes_on(int p);
    int since_credit;
    traffic(4'(1 << p), 0);
    wait_quiet(4'(1 << p), 4000, "before the transmit rate changes at a keepalive");

    // keepalive period on the quiet link
    await_credit_start(p);
    since_credit = 0;
    do begin
      tx_leg_fall(p, tx_half_rate[p]);
      since_credit++;
    end while (!(tx_bus[p][31:24] == START_BYTE && tx_bus[p][19:8] == 0) && since_credit < 600);
    // an alignment beat due in the same slot puts the credit burst one beat later
    if (since_credit != KEEPALIVE_BEATS && since_credit != KEEPALIVE_BEATS + 1)
      fail($sformatf("port %0d: keepalive credit bursts %0d beats apart on a quiet link, %0d expected",
                     p, since_credit, KEEPALIVE_BEATS));
    note($sformatf("port %0d: keepalive credit bursts %0d beats apart at %s rate", p, since_credit,
                   tx_half_rate[p] ? "half" : "full"));
    since_credit = 0;

    repeat (KEEPALIVE_CHANGES) begin
      int ahead;
      int left;
      int aligns;
      int exempt;
      bit half;
      logic [127:0] first;
      ahead = rng.range(1, 8);
      left = 0;
      while (since_credit < KEEPALIVE_BEATS - ahead) begin
        tx_leg_fall(p, tx_half_rate[p]);
        since_credit++;
        left = burst_left(tx_bus[p], left);
      end
      settle_within(int'(port_period(p, 1) * 1000.0));
      half = !tx_half_rate[p];
      host[p].switching = 1;
      tx_half_rate[p] = half;
      fork
        begin
          #16ns;
          host[p].switching = 0;
        end
      join_none
      new_rate_aligns(p, half, left, aligns, exempt, first);
      note($sformatf("port %0d: change to %s rate %0d beats ahead of a keepalive, %0d bursts from the old clock, %0d alignment beats at the new rate before the burst %08h",
                     p, half ? "half" : "full", ahead, exempt, aligns, first[31:0]));
      if (aligns < 4) begin
        keepalive_bad[p]++;
        fail($sformatf("port %0d: burst at %s rate after only %0d alignment beats at that rate, the change %0d beats ahead of a keepalive",
                       p, half ? "half" : "full", aligns, ahead));
      end
      if (first[31:24] == START_BYTE && first[19:8] == 0) since_credit = 0;
      else begin
        await_credit_start(p);
        since_credit = 0;
      end
    end
    note($sformatf("port %0d: %0d of %0d transmit rate changes at a keepalive had a burst before 4 alignment beats at the new rate",
                   p, keepalive_bad[p], KEEPALIVE_CHANGES));
    traffic(4'(1 << p), 1);
  endtask

  task automatic keepalive_rate_changes();
    budget_cycles += 10000;
    fork
      keepalive_rate_changes_on(0);
      keepalive_rate_changes_on(1);
      keepalive_rate_changes_on(2);
      keepalive_rate_changes_on(3);
    join
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "after the transmit rate changes at a keepalive");
    readout(4'hF);
  endtask

  // checked by the host's decoder as after any transmit reset
  task automatic tx_rate_change_in_reset(int p);
    traffic(4'(1 << p), 0);
    wait_quiet(4'(1 << p), 4000, "before a transmit rate change in reset");
    settle();
    tx_rst_n[p] = 0;
    #(8 * port_period(p, 1));
    settle();
    tx_half_rate[p] = !tx_half_rate[p];
    #16ns;
    settle();
    host[p].tx_cfg = registers.tx_cfg[p];
    tx_rst_n[p] = 1;
    traffic(4'(1 << p), 1);
    cycles(rng.range(150, 300));
  endtask

  // four changes with the clocks running, two each way, and two in reset
  task automatic tx_rate_changes_on(int p);
    repeat (2) begin
      repeat (2) tx_rate_change(p);
      tx_rate_change_in_reset(p);
    end
  endtask

  task automatic tx_rate_changes();
    budget_cycles += 12000;
    traffic(4'hF, 1);
    fork
      tx_rate_changes_on(0);
      tx_rate_changes_on(1);
      tx_rate_changes_on(2);
      tx_rate_changes_on(3);
    join
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "after the transmit rate changes");
    readout(4'hF);
  endtask

  task automatic wait_rewind(int p, int count, string what);
    int waited;
    waited = 0;
    while (host[p].corrupt_queue.size() > 0 || host[p].rewinds < count) begin
      if (waited >= 2000) begin
        fail($sformatf("port %0d: %s sent again %0d times, expected %0d", p, what, host[p].rewinds, count));
        return;
      end
      cycles(4);
      waited += 4;
    end
  endtask

  // Bursts of 8 data beats with one bit wrong in a key word of the first or the last request,
  // or in the crc, start words with N above 8, and a request length above 9 on a request
  // that would still end inside its burst. Each must be dropped whole, which the
  // model sees as requests at an engine that it never accepted, and then sent again.
  task automatic bad_bits();
    int lengths[$];
    corrupt_t faults[$];
    int expected[PORTS];
    lengths = '{2, 5, 7, 9};
    faults = '{CORRUPT_KEY_FIRST, CORRUPT_KEY_LAST, CORRUPT_CRC_WORD, CORRUPT_LONG_START, CORRUPT_LONG_INSIDE};
    for (int p = 0; p < PORTS; p++) begin
      host[p].junk_beat_percent = 0;
      host[p].burst_beats_min = 8;
      host[p].burst_beats_max = 8;
      expected[p] = host[p].rewinds;
    end
    foreach (lengths[i]) begin
      for (int p = 0; p < PORTS; p++) begin
        host[p].length_min = lengths[(i + p) % lengths.size()];
        host[p].length_max = host[p].length_min;
      end
      foreach (faults[f]) begin
        if (faults[f] == CORRUPT_LONG_START && i > 0) continue;
        cycles(40);
        for (int p = 0; p < PORTS; p++) begin
          host[p].corrupt_queue.push_back(faults[f]);
          expected[p]++;
        end
        fork
          wait_rewind(0, expected[0], faults[f].name());
          wait_rewind(1, expected[1], faults[f].name());
          wait_rewind(2, expected[2], faults[f].name());
          wait_rewind(3, expected[3], faults[f].name());
        join
      end
    end
    cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      if (host[p].rewinds != expected[p])
        fail($sformatf("port %0d: %0d go-back-N resends for %0d bad bursts", p, host[p].rewinds, expected[p]));
      profile_mixed(p, 0);
    end
  endtask

  task automatic run_crc();
    budget_cycles = 20000;
    for (int p = 0; p < PORTS; p++) profile_mixed(p, 0);
    host[0].junk_beat_percent = 3;
    engines(100, 1, 8);
    power_on();
    traffic(4'hF, 1);
    fork
      begin
        // bad request bursts, dropped and sent again
        for (int i = 0; i < 3; i++) begin
          cycles(300);
          host[0].corrupt_queue.push_back(CORRUPT_CRC);
        end
      end
      begin
        // bad result bursts at the host, answered by replay
        for (int i = 0; i < 3; i++) begin
          cycles(300);
          host[1].corrupt_results++;
        end
      end
      begin
        // a bad request burst followed by a bad result burst
        for (int i = 0; i < 2; i++) begin
          cycles(400);
          host[2].corrupt_queue.push_back(CORRUPT_CRC);
          while (host[2].corrupt_queue.size() != 0) cycles(1);
          host[2].corrupt_results++;
        end
      end
      begin
        corrupt_t faults[$];
        longint released;
        faults = '{CORRUPT_END_BYTE, CORRUPT_END_EARLY, CORRUPT_RESERVED_TYPE, CORRUPT_SHORT_LENGTH,
                   CORRUPT_LONG_LENGTH, CORRUPT_OVERRUN, CORRUPT_PARTIAL_ALIGN, CORRUPT_CRC, CORRUPT_PARTIAL_ALIGN};
        foreach (faults[i]) begin
          cycles(180);
          host[3].corrupt_queue.push_back(faults[i]);
        end
        cycles(300);

        // replays at the window limit, one beyond it, and at the next release
        traffic(4'h8, 0);
        wait_quiet(4'h8, 4000, "before the window replays");
        released = model[3].accepted();
        if (released < 130) fail($sformatf("port 3: only %0d results before the window replays", released));
        replay(3, 8'(released - 128), 0);
        wait_quiet(4'h8, 4000, "replay at the window limit");
        replay(3, 8'(released - 129), 1);
        replay(3, 8'(released), 1);
        wait_quiet(4'h8, 4000, "replays outside the window");
        traffic(4'h8, 1);
      end
    join
    cycles(400);

    // framing faults on ports 0 to 2 as well
    begin
      corrupt_t faults[$];
      faults = '{CORRUPT_OVERRUN, CORRUPT_LONG_LENGTH, CORRUPT_OVERRUN, CORRUPT_END_EARLY, CORRUPT_OVERRUN};
      foreach (faults[i]) begin
        for (int p = 0; p < 3; p++) host[p].corrupt_queue.push_back(faults[i]);
        cycles(150);
      end
    end
    cycles(200);

    // The queue window stops the host about 40 requests after a dropped burst, so each
    // framing fault takes a go-back-N of its own, and the last one can still be due here.
    traffic(4'hF, 0);
    wait_quiet(4'hF, 4000, "framing faults");
    traffic(4'hF, 1);
    bad_bits();
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "crc drain");
    readout(4'hF);
    for (int p = 0; p < PORTS; p++)
      note($sformatf("port %0d: %0d replays, %0d error bursts, %0d bursts dropped at the host", p,
                     model[p].replays_started, model[p].errors_seen, host[p].bad_host_bursts));
    if (model[1].replays_started < 3 || model[2].replays_started < 2 || model[3].replays_started < 1 || model[3].errors_seen != 2)
      fail("crc: fewer replays or error bursts than the faults called for");
  endtask

  task automatic run_config();
    real duration;
    logic [31:0] tx_values[PORTS];
    budget_cycles = 30000;
    tx_values = '{32'h0000_0810, 32'h0000_4001, 32'h0000_4010, 32'h0000_1402};
    for (int p = 0; p < PORTS; p++) begin
      profile_mixed(p, 0);
      host[p].length_max = 8;
      host[p].config_percent = 30;
    end
    engines(100, 1, 6);
    power_on();
    traffic(4'hF, 1);

    // registers mid-traffic on every port
    for (int p = 0; p < PORTS; p++) begin
      config_op(p, TYPE_READ, REG_ID, 0);
      config_op(p, TYPE_WRITE, REG_ID, 32'h1234_5678);
      config_op(p, TYPE_READ, REG_ID, 0);
      config_op(p, TYPE_READ, reg_ctx_err(p), 0);
      config_op(p, TYPE_WRITE, reg_ctx_err(p), 32'h0000_1234);
      config_op(p, TYPE_READ, reg_ctx_err(p), 0);
      config_op(p, TYPE_WRITE, reg_rsp_err(p), 32'h0001_0001);
      config_op(p, TYPE_READ, reg_rsp_err(p), 0);
      config_op(p, TYPE_READ, 16'h0008, 0);
      config_op(p, TYPE_WRITE, 16'h0200, 32'hFFFF_FFFF);
      config_op(p, TYPE_READ, 16'h0200, 0);
      config_op(p, TYPE_READ, 16'hFFFC, 0);
      config_op(p, TYPE_READ, reg_rx_cfg(p), 0);
      config_op(p, TYPE_WRITE, reg_tx_cfg(p), tx_values[p]);
      config_op(p, TYPE_READ, reg_tx_cfg(p), 0);
    end
    cycles(600);
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "register accesses");
    traffic(4'hF, 1);

    // SCRATCH from one port at a time
    for (int p = 0; p < PORTS; p++) begin
      config_op(p, TYPE_WRITE, REG_SCRATCH, rng.word());
      config_op(p, TYPE_READ, REG_SCRATCH, 0);
      cycles(200);
      traffic(4'(1 << p), 0);
      wait_quiet(4'(1 << p), 4000, "SCRATCH write");
      traffic(4'(1 << p), 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      config_op(p, TYPE_READ, REG_SCRATCH, 0);
      config_op(p, TYPE_READ, reg_tx_cfg((p + 1) % PORTS), 0);
      config_op(p, TYPE_READ, reg_rx_cfg((p + 2) % PORTS), 0);
      config_op(p, TYPE_READ, reg_ctx_err((p + 3) % PORTS), 0);
    end
    cycles(400);

    // TX_CFG reaches the transmitter only at its next reset
    host[3].largest_burst = 0;
    flood(3, 48, duration);
    if (host[3].largest_burst <= 2)
      fail($sformatf("port 3: bursts of %0d before the transmit reset, the old burst_max is 16", host[3].largest_burst));
    traffic(4'hB, 0);
    wait_quiet(4'hB, 4000, "before the transmit resets");
    tx_reset(0, 24);
    tx_reset(1, 24);
    tx_reset(3, 24);
    cycles(100);
    host[3].largest_burst = 0;
    flood(3, 48, duration);
    if (host[3].largest_burst != 2)
      fail($sformatf("port 3: largest burst %0d with burst_max 2", host[3].largest_burst));
    host[1].largest_burst = 0;
    flood(1, 48, duration);
    if (host[1].largest_burst <= 2)
      fail($sformatf("port 1: largest burst %0d with burst_max 1, which acts as 16", host[1].largest_burst));
    traffic(4'hB, 1);
    cycles(300);

    // RX_CFG reaches the receiver only at its next reset
    config_op(2, TYPE_WRITE, reg_rx_cfg(2), 32'h0);
    cycles(200);
    host[2].corrupt_queue.push_back(CORRUPT_CRC);
    cycles(400);
    traffic(4'h4, 0);
    wait_quiet(4'h4, 4000, "before the receive reset");
    rx_reset(2, 20);
    if (host[2].crc_check) fail("port 2: crc_check still set after the receive reset");
    cycles(40);
    traffic(4'h4, 1);
    cycles(200);
    host[2].corrupt_queue.push_back(CORRUPT_CRC);
    cycles(200);
    config_op(2, TYPE_WRITE, reg_rx_cfg(2), 32'h1);
    cycles(200);
    traffic(4'h4, 0);
    wait_quiet(4'h4, 4000, "before the second receive reset");
    rx_reset(2, 20);
    cycles(40);
    traffic(4'h4, 1);
    cycles(200);
    host[2].corrupt_queue.push_back(CORRUPT_CRC);
    cycles(400);
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "config drain");
    readout(4'hF);

    // odd and even burst_max on every port under a backlog of results. While results wait,
    // an alignment beat may only come where a whole burst would no longer fit before it
    traffic(4'hF, 0);
    for (int p = 0; p < PORTS; p++) config_op(p, TYPE_WRITE, reg_tx_cfg(p), {16'h0000, 8'(20 + 4 * p), 8'(2 + p % 2)});
    wait_quiet(4'hF, 4000, "before the burst size check");
    for (int p = 0; p < PORTS; p++) tx_reset(p, 24);
    cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      int burst_max;
      int floor;
      burst_max = lle_reg_model::burst_max(host[p].tx_cfg);
      floor = lle_reg_model::align_interval(host[p].tx_cfg) - (2 + (burst_max + 1) / 2) + 1;
      host[p].largest_burst = 0;
      host[p].smallest_gap = 1000;
      host[p].watch_from = model[p].accepted() + 16;
      host[p].watch_to = model[p].accepted() + 40;
      flood(p, 48, duration);
      note($sformatf("port %0d: burst_max %0d, largest burst %0d, alignment gap at least %0d under backlog (floor %0d)",
                     p, burst_max, host[p].largest_burst, host[p].smallest_gap, floor));
      if (host[p].largest_burst != burst_max)
        fail($sformatf("port %0d: largest burst %0d with burst_max %0d", p, host[p].largest_burst, burst_max));
      if (host[p].smallest_gap == 1000)
        fail($sformatf("port %0d: no alignment beat while results waited", p));
      else if (host[p].smallest_gap < floor)
        fail($sformatf("port %0d: alignment beat after %0d beats while results waited, a burst still fitted (floor %0d)",
                       p, host[p].smallest_gap, floor));
    end
    traffic(4'hF, 1);
    cycles(200);
    traffic(4'hF, 0);
    wait_quiet(4'hF, 4000, "after the burst size check");

    // every port writes and reads every register, one port at a time so that the order is known
    for (int q = 0; q < PORTS; q++) begin
      for (int p = 0; p < PORTS; p++) begin
        config_op(q, TYPE_WRITE, reg_rx_cfg(p), {8'hA0, 8'(q), 8'(p), 8'h01});
        config_op(q, TYPE_WRITE, reg_tx_cfg(p), {8'hB0, 8'(q), 8'h20 + 8'(4 * p + q), 8'(2 + p + 4 * q)});
        config_op(q, TYPE_WRITE, reg_ctx_err(p), {8'hC0, 8'(q), 8'(p), 8'h5A});
        config_op(q, TYPE_WRITE, reg_rsp_err(p), {8'hD0, 8'(q), 8'(p), 8'hA5});
      end
      config_op(q, TYPE_WRITE, REG_SCRATCH, {8'hE0, 8'(q), 16'h3C3C});
      config_op(q, TYPE_WRITE, REG_ID, {8'hF0, 8'(q), 16'h0F0F});
      config_op(q, TYPE_READ, REG_ID, 0);
      config_op(q, TYPE_READ, REG_SCRATCH, 0);
      for (int p = 0; p < PORTS; p++) begin
        config_op(q, TYPE_READ, reg_rx_cfg(p), 0);
        config_op(q, TYPE_READ, reg_tx_cfg(p), 0);
        config_op(q, TYPE_READ, reg_ctx_err(p), 0);
        config_op(q, TYPE_READ, reg_rsp_err(p), 0);
      end
      wait_quiet(4'hF, 4000, "registers from one port");
    end

    // configuration reads back to back on all four ports
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 40; i++) config_op(p, TYPE_READ, i % 2 ? REG_ID : reg_rsp_err(p), 0);
    wait_quiet(4'hF, 6000, "back-to-back configuration reads");
  endtask

  task automatic run_stalls();
    real duration;
    realtime t0;
    budget_cycles = 24000;
    for (int p = 0; p < PORTS; p++) profile_full(p);
    engines(100, 3, 3);
    power_on();

    // context 0 held while 1 to 63 complete, then 64 releases
    flood(0, 64, duration);
    $display("FIGURE held_release_cycles %.1f", duration);
    if (duration > 66.0) fail($sformatf("port 0: 64 held results took %.1f cycles to release", duration));

    // four engines return results for one port in one cycle
    for (int e = 0; e < ENGINES; e++) engine[e].grid = 8;
    host[0].max_new = host[0].new_count + 64;
    traffic(4'h1, 1);
    wait_for(0, model[0].accepted() + 64, 4000, "results on a grid");
    wait_quiet(4'h1, 4000, "results on a grid");
    host[0].max_new = -1;
    for (int e = 0; e < ENGINES; e++) engine[e].grid = 0;

    // a one-cycle stall at full load
    traffic(4'hF, 1);
    cycles(400);
    for (int e = 0; e < ENGINES; e++) begin
      engine[e].stall_count = 1;
      engine[e].hold_count = 1;
    end
    cycles(200);

    // engines 2 and 3 stalled for 500 cycles under all four ports. The host may keep more
    // requests outstanding than the queues hold, so a request fifo may drop whole bursts
    // until the host goes back to them.
    for (int p = 0; p < PORTS; p++) model[p].drops_allowed = 1;
    engine[2].stall_count = 500;
    engine[3].stall_count = 500;
    cycles(1100);
    t0 = $realtime;
    cycles(1100);
    for (int p = 0; p < PORTS; p++) begin
      int arrivals;
      real pct;
      arrivals = model[p].engine_arrivals(t0, t0 + 1024.0 * port_period(p, 0));
      pct = 100.0 * arrivals / 1024.0 / framing_share(host[p].align_limit);
      note($sformatf("port %0d: request rate %.2f%% after the stall", p, pct));
      if (pct < 99.0) fail($sformatf("port %0d: request rate %.2f%% after engines 2 and 3 stalled", p, pct));
    end

    // uneven split with engines 1 to 3 stalled and port 0 slower than the others
    host[0].gap_beats_max = 6;
    for (int e = 1; e < ENGINES; e++) engine[e].stall_count = 400;
    cycles(600);
    host[0].gap_beats_max = 0;
    cycles(200);
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "stalls drain");
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d: %0d dropped runs of bursts sent again", p, model[p].bursts_dropped));
      model[p].drops_allowed = 0;
    end
    readout(4'hF);
  endtask

  // One engine, then two, held not ready for 1,000 cycles each under the workload, then one
  // again with a pause of the host once the held regions are full. The host keeps more
  // requests outstanding than the top holds for a port, so the bench lets the model follow
  // a go-back-N and counts it: every burst here has a good CRC, and none may be dropped.
  // The rates are measured once the backlog of each hold has cleared.
  task automatic backlog_hold(logic [3:0] held, bit pause, output int resends, output real request_rate,
                              output real result_rate);
    realtime t0;
    realtime t1[PORTS];
    realtime stop;
    int earlier_drops[PORTS];
    for (int p = 0; p < PORTS; p++) earlier_drops[p] = model[p].bursts_dropped;
    for (int e = 0; e < ENGINES; e++) if (held[e]) engine[e].stall_count = 1000;
    if (pause) begin
      // After the pause the host has seen every take, so it sends a whole window at once
      // into a port that the held engine slows to three slots of four.
      cycles(300);
      traffic(4'hF, 0);
      cycles(300);
      for (int p = 0; p < PORTS; p++) begin
        int held_at_top;
        held_at_top = int'(8'(host[p].next_seq - host[p].taken));
        note($sformatf("port %0d: %0d requests held at the top during the pause", p, held_at_top));
        if (held_at_top < 16) fail($sformatf("port %0d: only %0d requests held at the top, the held region is not full", p, held_at_top));
      end
      traffic(4'hF, 1);
      cycles(402);
    end else begin
      cycles(1002);
    end
    for (int e = 0; e < ENGINES; e++)
      if (engine[e].stall_count != 0) fail($sformatf("engine %0d hold still has %0d cycles to run", e, engine[e].stall_count));

    cycles(600);
    t0 = $realtime;
    stop = t0;
    for (int p = 0; p < PORTS; p++) begin
      t1[p] = t0 + 4096.0 * port_period(p, 0);
      if (t1[p] > stop) stop = t1[p];
    end
    #(stop - t0);

    resends = 0;
    request_rate = 1.0e9;
    result_rate = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      int releases;
      real head_valid;
      real request_pct;
      real result_pct;
      int count;
      count = model[p].bursts_dropped - earlier_drops[p];
      request_pct = 100.0 * model[p].engine_arrivals(t0, t1[p]) / 4096.0 / framing_share(host[p].align_limit);
      result_pct = model[p].result_rate(model[p].release_lag() + lag_allowance, t0 / core_period_ns,
                                        t1[p] / core_period_ns, releases, head_valid);
      note($sformatf("port %0d: engines %b held, %0d go-back-N resends, then %.2f%% requests, %.2f%% results",
                     p, held, count, request_pct, result_pct));
      resends += count;
      if (request_pct < request_rate) request_rate = request_pct;
      if (result_pct < result_rate) result_rate = result_pct;
    end
  endtask

  task automatic backlog_holds();
    int resends[3];
    real request_rate[3];
    real result_rate[3];
    int waited;
    for (int p = 0; p < PORTS; p++) profile_full(p);
    engines(100, workload_latency_min, workload_latency_max);
    for (int p = 0; p < PORTS; p++) model[p].drops_allowed = 1;
    traffic(4'hF, 1);
    waited = 0;
    while (!(host[0].released > 0 && host[1].released > 0 && host[2].released > 0 && host[3].released > 0)) begin
      cycles(8);
      waited += 8;
      if (waited > 2000) begin
        fail("no credits returned");
        break;
      end
    end
    cycles(300);

    backlog_hold(4'b0001, 0, resends[0], request_rate[0], result_rate[0]);
    backlog_hold(4'b0011, 0, resends[1], request_rate[1], result_rate[1]);
    backlog_hold(4'b0001, 1, resends[2], request_rate[2], result_rate[2]);
    traffic(4'hF, 0);
    wait_quiet(4'hF, 4000, "backlog drain");
    for (int p = 0; p < PORTS; p++) model[p].drops_allowed = 0;
    readout(4'hF);

    $display("FIGURE backlog_one_resends %0d", resends[0]);
    $display("FIGURE backlog_one_request_rate_pct %.2f", request_rate[0]);
    $display("FIGURE backlog_one_result_rate_pct %.2f", result_rate[0]);
    $display("FIGURE backlog_two_resends %0d", resends[1]);
    $display("FIGURE backlog_two_request_rate_pct %.2f", request_rate[1]);
    $display("FIGURE backlog_two_result_rate_pct %.2f", result_rate[1]);
    $display("FIGURE backlog_pause_resends %0d", resends[2]);
    $display("FIGURE backlog_pause_request_rate_pct %.2f", request_rate[2]);
    $display("FIGURE backlog_pause_result_rate_pct %.2f", result_rate[2]);
    for (int i = 0; i < 3; i++) begin
      if (resends[i] != 0) fail($sformatf("%0d go-back-N resends of good bursts during hold %0d", resends[i], i + 1));
      if (request_rate[i] < 99.0) fail($sformatf("request rate %.2f%% below 99%% after hold %0d", request_rate[i], i + 1));
      if (result_rate[i] < 99.0) fail($sformatf("result rate %.2f%% below 99%% after hold %0d", result_rate[i], i + 1));
    end
  endtask

  task automatic run_backlog();
    budget_cycles = 34000;
    power_on();
    backlog_holds();
  endtask

  // Searches at full rate, then configuration requests only. The searches' results still
  // reach the merge at full rate for an engine latency, and meanwhile the configuration
  // slot must go on taking a request a cycle, or configuration requests wait at the ingress
  // head and back up into the request FIFO. No good burst may be dropped.
  task automatic config_after_searches();
    int resends;
    int earlier_drops[PORTS];
    int waited;
    for (int p = 0; p < PORTS; p++) begin
      profile_full(p);
      host[p].config_percent = 0;
      earlier_drops[p] = model[p].bursts_dropped;
      model[p].drops_allowed = 1;
    end
    engines(100, 40, 40);
    traffic(4'hF, 1);
    cycles(300);

    for (int p = 0; p < PORTS; p++) begin
      host[p].config_percent = 100;
      for (int i = 0; i < 100; i++) config_op(p, TYPE_READ, i % 2 == 0 ? REG_ID : reg_rx_cfg(p), 0);
    end
    waited = 0;
    while (host[0].config_queue.size() + host[1].config_queue.size() + host[2].config_queue.size() +
           host[3].config_queue.size() > 0) begin
      cycles(8);
      waited += 8;
      if (waited > 4000) begin
        fail("configuration requests not sent");
        break;
      end
    end
    traffic(4'hF, 0);
    wait_quiet(4'hF, 4000, "configuration drain");

    resends = 0;
    for (int p = 0; p < PORTS; p++) begin
      int count;
      count = model[p].bursts_dropped - earlier_drops[p];
      note($sformatf("port %0d: configuration after searches, %0d go-back-N resends, %0d bursts cut short by queue credits",
                     p, count, host[p].queue_limited));
      resends += count;
      model[p].drops_allowed = 0;
      host[p].config_percent = 0;
    end
    readout(4'hF);
    $display("FIGURE cfgload_resends %0d", resends);
    if (resends != 0) fail($sformatf("%0d go-back-N resends of good bursts", resends));
  endtask

  task automatic run_cfgload();
    budget_cycles = 12000;
    power_on();
    config_after_searches();
  endtask

  // Each port's next request is held in its engine across a core reset. After the reset,
  // the new request with the same context reaches an engine before the old result is let
  // go, so an engine that kept the old result would answer it with the old data.
  task automatic stale_reset();
    longint index[PORTS];
    logic [6:0] ctx[PORTS];
    int resets[ENGINES];
    int waited;
    bit waiting;
    traffic(4'hF, 0);
    wait_quiet(4'hF, 4000, "before the held core reset");
    for (int p = 0; p < PORTS; p++) begin
      index[p] = model[p].accepted();
      ctx[p] = model[p].next_expected[6:0];
      hold_result[p][ctx[p]] = 1;
      host[p].max_new = host[p].new_count + 24;
    end
    traffic(4'hF, 1);
    waited = 0;
    do begin
      cycles(4);
      waited += 4;
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        if (model[p].accepted() <= index[p] || !model[p].rec[index[p]].at_engine) waiting = 1;
    end while (waiting && waited < 2000);
    for (int p = 0; p < PORTS; p++)
      if (model[p].accepted() <= index[p] || !model[p].rec[index[p]].at_engine)
        fail($sformatf("port %0d: the request to hold across the core reset did not reach an engine", p));
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d: context %0d held in engine %0d across the core reset", p, ctx[p], model[p].rec[index[p]].engine));
      hold_stale[p][ctx[p]] = 1;
    end
    for (int e = 0; e < ENGINES; e++) resets[e] = engine[e].resets;
    core_reset(40);
    for (int p = 0; p < PORTS; p++) host[p].max_new = -1;
    for (int e = 0; e < ENGINES; e++)
      if (engine[e].resets == resets[e]) fail($sformatf("engine %0d saw no reset during the core reset", e));

    // new requests up to each held context, whose own results wait
    for (int p = 0; p < PORTS; p++) hold_result[p][ctx[p]] = 1;
    cycles(40);
    traffic(4'hF, 1);
    waited = 0;
    do begin
      cycles(4);
      waited += 4;
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        if (model[p].accepted() <= longint'(ctx[p]) || !model[p].rec[ctx[p]].at_engine) waiting = 1;
    end while (waiting && waited < 4000);
    if (waiting) fail("new requests with the held contexts did not reach the engines");
    for (int p = 0; p < PORTS; p++) hold_stale[p][ctx[p]] = 0;
    cycles(30);
    for (int p = 0; p < PORTS; p++) hold_result[p][ctx[p]] = 0;
    traffic(4'hF, 0);
    wait_quiet(4'hF, 4000, "after the core reset");
  endtask

  task automatic run_resets();
    longint first;
    logic [6:0] ctx;
    budget_cycles = 30000;
    for (int p = 0; p < PORTS; p++) profile_mixed(p, 0);
    engines(90, 1, 6);
    power_on();
    traffic(4'hF, 1);
    cycles(400);

    // a receive reset cutting a burst on every port, with poisoned bursts while it is held
    for (int i = 0; i < PORTS; i++) begin
      int p;
      p = (i + 1) % PORTS;
      traffic(4'(1 << p), 0);
      cycles(80);
      host[p].link_lost = 1;
      host[p].status_cleared = 0;
      host[p].burst_beats_min = 8;
      traffic(4'(1 << p), 1);
      while (!host[p].in_burst) #(0.1);
      // cut late enough that some of its requests are already in the request FIFO
      #((2.0 + 2 * i) * port_period(p, 0));
      host[p].burst_beats_min = 1;
      settle();
      rx_rst_n[p] = 0;
      host[p].poison = 1;
      #(280.0 * port_period(p, 0));
      host[p].poison = 0;
      #(20.0 * port_period(p, 0));
      settle();
      rx_rst_n[p] = 1;
      host[p].link_lost = 0;
      if (host[p].status_cleared == 0)
        fail($sformatf("port %0d: no start-of-burst showed rx_aligned clear during the receive reset", p));
      cycles(400);
    end

    // a transmit reset in mid-traffic on every port
    for (int i = 0; i < PORTS; i++) begin
      tx_reset((i + 2) % PORTS, 30);
      cycles(300);
    end
    cycles(300);

    // a core reset with a request of every port inside an engine
    stale_reset();
    traffic(4'hF, 1);
    cycles(300);

    // a request whose context is still outstanding
    traffic(4'h8, 0);
    wait_quiet(4'h8, 4000, "before the context check");
    first = model[3].accepted();
    ctx = model[3].next_expected[6:0];
    hold_result[3][ctx] = 1;
    host[3].ignore_credits = 1;
    host[3].max_new = host[3].new_count + 129;
    traffic(4'h8, 1);
    wait_for(3, first + 129, 6000, "context check");
    cycles(300);
    config_op(0, TYPE_READ, reg_ctx_err(3), 0);
    cycles(300);
    if (!model[3].rec[first + 128].ctx_dropped) fail("port 3: the model did not drop the colliding request");
    hold_result[3][ctx] = 0;
    cycles(600);
    if (model[3].fresh != first + 128)
      fail($sformatf("port 3: %0d results after the held one, expected 128", model[3].fresh - first));
    traffic(4'h8, 0);

    // core reset in mid-traffic, and an engine result offered in its first cycle
    config_op(0, TYPE_WRITE, REG_SCRATCH, 32'hA5A5_0F0F);
    config_op(0, TYPE_WRITE, reg_tx_cfg(0), 32'h0000_2008);
    cycles(400);
    core_reset(40);
    for (int p = 0; p < PORTS; p++) begin
      host[p].ignore_credits = 0;
      host[p].max_new = -1;
    end
    stray(0, 0, 7'd5);
    cycles(40);
    traffic(4'hF, 1);
    cycles(300);
    read_back(0);
    config_op(1, TYPE_READ, reg_ctx_err(3), 0);
    cycles(500);
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "resets drain");
    readout(4'hF);
    long_core_reset();
  endtask

  task automatic run_replay();
    budget_cycles = 30000;
    for (int p = 0; p < PORTS; p++) profile_mixed(p, 0);
    engines(90, 1, 10);
    power_on();
    traffic(4'hF, 1);
    fork
      begin
        // replays of recent results in normal operation
        for (int i = 0; i < 6; i++) begin
          cycles(250);
          if (host[0].delivered > 40 && model[0].pending.size() == 0 && !model[0].replay_on) begin
            logic [7:0] start;
            start = 8'(host[0].delivered - rng.range(1, 30));
            replay(0, start, 0);
            note($sformatf("port 0: replay request from seq %0d", start));
          end
        end
      end
      begin
        // a replay request during a replay, and one outside the window during it
        longint released;
        int started;
        cycles(500);
        traffic(4'h2, 0);
        wait_quiet(4'h2, 4000, "before the long replay");
        released = model[1].accepted();
        started = model[1].replays_started;
        replay(1, 8'(released - 128), 0);
        while (model[1].replays_started == started) cycles(2);
        replay(1, 8'(released - 30), 0);
        replay(1, 8'(released + 3), 1);
        wait_quiet(4'h2, 4000, "replay during a replay");
        if (model[1].replays_started != started + 2)
          fail($sformatf("port 1: %0d replays for two requests", model[1].replays_started - started));
        traffic(4'h2, 1);
      end
      begin
        // results for contexts that are not outstanding, or that already hold a result
        longint first;
        logic [6:0] ctx;
        for (int i = 0; i < 3; i++) begin
          cycles(200);
          stray(i, 2, 7'(model[2].fresh - 8));
        end
        cycles(100);
        traffic(4'h4, 0);
        wait_quiet(4'h4, 4000, "before the duplicate results");
        first = model[2].accepted();
        ctx = model[2].next_expected[6:0];
        hold_result[2][ctx] = 1;
        host[2].max_new = host[2].new_count + 12;
        traffic(4'h4, 1);
        wait_for(2, first + 12, 4000, "duplicate results");
        while (!(model[2].rec[first + 3].taken && model[2].rec[first + 7].taken)) cycles(4);
        cycles(20);
        stray(3, 2, model[2].rec[first + 3].seq[6:0]);
        stray(1, 2, model[2].rec[first + 7].seq[6:0]);
        cycles(40);
        hold_result[2][ctx] = 0;
        host[2].traffic_on = 0;
        host[2].max_new = -1;
        wait_quiet(4'h4, 4000, "duplicate results");
        traffic(4'h4, 1);
      end
      begin
        // bad result bursts at the host
        for (int i = 0; i < 4; i++) begin
          cycles(300);
          host[3].corrupt_results++;
        end
      end
    join
    cycles(300);
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "replay drain");

    // error bursts and dropped engine results on every port
    for (int p = 0; p < PORTS; p++) begin
      longint released;
      released = model[p].accepted();
      replay(p, 8'(released), 1);
      replay(p, 8'(released - 129), 1);
      for (int e = 0; e < ENGINES; e++) stray(e, p, 7'(released + 8 * e));
    end
    cycles(100);
    wait_quiet(4'hF, 4000, "error bursts on every port");
    for (int p = 0; p < PORTS; p++)
      if (model[p].errors_seen < 2) fail($sformatf("port %0d: %0d error bursts, expected at least 2", p, model[p].errors_seen));
    blocked_replays(0);
    readout(4'hF);
  endtask

  task automatic run_latency();
    real worst;
    real best;
    int samples;
    budget_cycles = 20000;
    engines(100, 1, 8);
    power_on();
    worst = 0.0;
    best = 1.0e9;
    samples = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 6; i++) begin
        longint index;
        real delay;
        index = model[p].accepted();
        host[p].max_new = host[p].new_count + 1;
        traffic(4'(1 << p), 1);
        wait_for(p, index + 1, 2000, "lone request");
        wait_quiet(4'(1 << p), 2000, "lone request");
        traffic(4'(1 << p), 0);
        delay = (model[p].rec[index].t_lane - model[p].rec[index].t_taken) / core_period_ns;
        samples++;
        if (delay > worst) worst = delay;
        if (delay < best) best = delay;
        cycles(rng.range(40, 160));
      end
    end
    note($sformatf("engine result to its data beat on the lanes: %.1f to %.1f core cycles over %0d results", best, worst, samples));
    $display("FIGURE lone_result_max_cycles %.1f", worst);
    if (worst > 20.0) fail($sformatf("a lone result took %.1f core cycles to the lanes, the bound is 20", worst));
    readout(4'hF);
  endtask

  // one lane late by the full deskew range in the first rounds, then random skew
  function automatic void next_skew(int p, int round);
    for (int lane = 0; lane < 8; lane++) begin
      if (round < 8) host[p].lane_skew[lane] = (lane == (round + p) % 8) ? DESKEW_DEPTH - 1 : rng.range(0, DESKEW_DEPTH - 2);
      else host[p].lane_skew[lane] = rng.range(0, DESKEW_DEPTH - 1);
    end
    if (round >= 8) begin
      host[p].lane_skew[rng.range(0, 7)] = 0;
      host[p].lane_skew[rng.range(0, 7)] = DESKEW_DEPTH - 1;
    end
    host[p].skew_change = 1;
  endfunction

  task automatic run_deskew();
    longint first[PORTS];
    logic [6:0] held[PORTS];
    budget_cycles = 20000;
    for (int p = 0; p < PORTS; p++) profile_mixed(p, 0);
    engines(100, 1, 6);
    power_on();
    traffic(4'hF, 1);
    cycles(300);

    // new lane skew at each receive reset, with results on their way out so that the
    // status word is seen before the first alignment beat
    for (int round = 0; round < 12; round++) begin
      bit waiting;
      int waited;
      traffic(4'hF, 0);
      wait_quiet(4'hF, 4000, "before a skew change");
      for (int p = 0; p < PORTS; p++) begin
        first[p] = model[p].accepted();
        held[p] = model[p].next_expected[6:0];
        hold_result[p][held[p]] = 1;
        host[p].max_new = host[p].new_count + 20;
        host[p].idle_after_reset = 36;
        next_skew(p, round);
      end
      traffic(4'hF, 1);
      waited = 0;
      do begin
        cycles(8);
        waited += 8;
        waiting = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (model[p].accepted() < first[p] + 20 || !host[p].idle()) waiting = 1;
          else for (longint i = first[p] + 1; i < first[p] + 20; i++) if (!model[p].rec[i].taken) waiting = 1;
        end
      end while (waiting && waited < 4000);
      if (waiting) fail("results behind the held ones not taken");
      traffic(4'hF, 0);
      fork
        rx_reset(0, 20);
        rx_reset(1, 20);
        rx_reset(2, 20);
        rx_reset(3, 20);
      join
      for (int p = 0; p < PORTS; p++) begin
        hold_result[p][held[p]] = 0;
        host[p].max_new = -1;
      end
      cycles(60);
      for (int p = 0; p < PORTS; p++) host[p].idle_after_reset = 4;
      traffic(4'hF, 1);
      cycles(150);
    end
    // A receive reset inside an alignment run, the host aligning again after one idle beat.
    // The clock stops in reset, so the lane words and flags from before it are still in the
    // lane buffers, and a run start among them must not take part in the next lock.
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "before the resets inside alignment runs");
    for (int round = 0; round < 16; round++) begin
      int p;
      int rewinds;
      p = round % PORTS;
      rewinds = host[p].rewinds;
      host[p].idle_after_reset = 1;
      host[p].realign = 1;
      while (rx_bus[p][31:0] != ALIGN_WORD && rx_bus[p][63:32] != ALIGN_WORD && rx_bus[p][95:64] != ALIGN_WORD &&
             rx_bus[p][127:96] != ALIGN_WORD && rx_bus[p][159:128] != ALIGN_WORD && rx_bus[p][191:160] != ALIGN_WORD &&
             rx_bus[p][223:192] != ALIGN_WORD && rx_bus[p][255:224] != ALIGN_WORD)
        #(0.1);
      #((round / PORTS) * port_period(p, 0));
      note($sformatf("port %0d: receive reset %0d beats into an alignment run", p, round / PORTS));
      rx_reset(p, 20);
      first[p] = model[p].accepted();
      host[p].max_new = host[p].new_count + 12;
      traffic(4'(1 << p), 1);
      wait_for(p, first[p] + 12, 3000, "after a receive reset inside an alignment run");
      wait_quiet(4'(1 << p), 3000, "after a receive reset inside an alignment run");
      traffic(4'(1 << p), 0);
      host[p].max_new = -1;
      host[p].idle_after_reset = 4;
      if (host[p].rewinds != rewinds)
        fail($sformatf("port %0d: the burst after a receive reset inside an alignment run was lost", p));
    end
    readout(4'hF);
  endtask

  // Exactly 4 alignment beats, after a receive reset or after a partial alignment beat on an
  // aligned link, and right after them a burst of one search request, which must be taken at
  // once. Reset rounds alternate between no lane skew and random skew, and each relock round
  // keeps the skew of the reset before it.
  bit short_run_watch = 0;
  int short_run_seen[PORTS];

  // alignment beats on lane 0 right before the first start word of each round
  task automatic watch_short_runs(int p);
    int run;
    run = 0;
    while (short_run_watch) begin
      logic [31:0] word;
      @(posedge rx_clk_full[p]);
      word = rx_bus[p][31:0];
      if (word == ALIGN_WORD) begin
        run++;
      end else begin
        if (word[31:24] == START_BYTE && short_run_seen[p] < 0) short_run_seen[p] = run;
        run = 0;
      end
    end
  endtask

  task automatic short_alignment_runs();
    int taken[2];
    int tried[2];
    real slowest;
    budget_cycles += 8000;
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "before the runs of 4 alignment beats");
    // a burst of one beat has no room for a request of 8 or 9 words, which would wait a beat
    for (int p = 0; p < PORTS; p++) begin
      host[p].align_beats = 4;
      host[p].burst_beats_min = 2;
    end
    taken = '{0, 0};
    tried = '{0, 0};
    slowest = 0.0;

    short_run_watch = 1;
    fork
      watch_short_runs(0);
      watch_short_runs(1);
      watch_short_runs(2);
      watch_short_runs(3);
    join_none

    for (int round = 0; round < 24; round++) begin
      bit relock;
      string what;
      longint first[PORTS];
      int rewinds[PORTS];
      int waited;
      bit waiting;
      real delay;
      relock = round % 2 == 1;
      for (int p = 0; p < PORTS; p++) begin
        first[p] = model[p].accepted();
        rewinds[p] = host[p].rewinds;
        short_run_seen[p] = -1;
        host[p].max_new = host[p].new_count + 1;
        if (relock) begin
          host[p].partial_lanes = 8'(rng.range(1, 254));
          host[p].idle_after_partial = 8;
          host[p].traffic_on = 1;
        end else begin
          host[p].idle_after_reset = rng.range(12, 28);
          if (round % 4 == 0) begin
            for (int lane = 0; lane < 8; lane++) host[p].lane_skew[lane] = 0;
            host[p].skew_change = 1;
          end else begin
            next_skew(p, 8 + round);
          end
        end
      end
      if (relock) begin
        what = "after a partial alignment beat";
      end else begin
        what = "after a receive reset";
        fork
          begin rx_reset(0, 20); host[0].traffic_on = 1; end
          begin rx_reset(1, 20); host[1].traffic_on = 1; end
          begin rx_reset(2, 20); host[2].traffic_on = 1; end
          begin rx_reset(3, 20); host[3].traffic_on = 1; end
        join
      end

      // The host resends only after ack_timeout port cycles, so a request at an engine
      // within 120 core cycles of its burst was taken at the first try.
      for (int p = 0; p < PORTS; p++) wait_for(p, first[p] + 1, 400, {"burst ", what});
      waited = 0;
      do begin
        cycles(2);
        waited += 2;
        waiting = 0;
        for (int p = 0; p < PORTS; p++)
          if (model[p].accepted() > first[p] && !model[p].rec[first[p]].at_engine) waiting = 1;
      end while (waiting && waited < 120);
      for (int p = 0; p < PORTS; p++) begin
        if (model[p].accepted() <= first[p]) continue;
        tried[relock]++;
        if (short_run_seen[p] != 4)
          fail($sformatf("port %0d: round %0d, %s: the burst followed %0d alignment beats on lane 0, not 4", p, round, what,
                         short_run_seen[p]));
        delay = (model[p].rec[first[p]].t_engine - model[p].rec[first[p]].t_sent) / core_period_ns;
        if (model[p].rec[first[p]].at_engine && delay <= 120.0) begin
          taken[relock]++;
          if (delay > slowest) slowest = delay;
        end else begin
          fail($sformatf("port %0d: round %0d, %s: the burst right after exactly 4 alignment beats was not taken (seq %0d)",
                         p, round, what, model[p].rec[first[p]].seq));
        end
      end
      wait_quiet(4'hF, 3000, {"after the burst ", what});
      for (int p = 0; p < PORTS; p++) begin
        if (host[p].rewinds != rewinds[p])
          fail($sformatf("port %0d: round %0d, %s: go-back-N resend of the burst", p, round, what));
        host[p].traffic_on = 0;
        host[p].max_new = -1;
      end
    end

    short_run_watch = 0;
    for (int p = 0; p < PORTS; p++) begin
      host[p].align_beats = 8;
      host[p].idle_after_reset = 4;
      profile_mixed(p, 0);
    end
    note($sformatf("bursts right after exactly 4 alignment beats taken at once: %0d of %0d after a receive reset, %0d of %0d after a partial alignment beat, host to engine at most %.1f core cycles",
                   taken[0], tried[0], taken[1], tried[1], slowest));
    if (tried[0] != 12 * PORTS || tried[1] != 12 * PORTS)
      fail($sformatf("%0d and %0d bursts sent after 4 alignment beats, expected %0d each", tried[0], tried[1], 12 * PORTS));
  endtask

  // After a receive reset, a first run of 1 to DESKEW_DEPTH - 2 alignment beats whose start is
  // DESKEW_DEPTH - 1 beats before that of a run of exactly 4, with a set of lanes late by
  // DESKEW_DEPTH - 1. A late lane shows the first run's start in the same cycle as an early
  // lane shows the second's. The burst of one search request right after the 4 alignment
  // beats must be taken at once.
  task automatic split_alignment_runs();
    int taken;
    int tried;
    real slowest;
    budget_cycles += 6000;
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "before the split alignment runs");
    // the lane watchers of the runs of 4 stop at their next lane edge
    cycles(8);
    for (int p = 0; p < PORTS; p++) begin
      host[p].align_beats = 4;
      host[p].burst_beats_min = 2;
    end
    taken = 0;
    tried = 0;
    slowest = 0.0;

    short_run_watch = 1;
    fork
      watch_short_runs(0);
      watch_short_runs(1);
      watch_short_runs(2);
      watch_short_runs(3);
    join_none

    for (int round = 0; round < 16; round++) begin
      longint first[PORTS];
      int rewinds[PORTS];
      int waited;
      bit waiting;
      real delay;
      for (int p = 0; p < PORTS; p++) begin
        logic [7:0] late;
        first[p] = model[p].accepted();
        rewinds[p] = host[p].rewinds;
        short_run_seen[p] = -1;
        host[p].max_new = host[p].new_count + 1;
        host[p].idle_after_reset = rng.range(12, 28);
        host[p].lead_align = 1 + round % (DESKEW_DEPTH - 2);

        // one lane late, all but one late, then random sets
        if (round < 8) late = 8'(1 << ((round + p) % 8));
        else if (round < 12) late = ~8'(1 << ((round + p) % 8));
        else late = 8'(rng.range(1, 254));
        for (int lane = 0; lane < 8; lane++) host[p].lane_skew[lane] = late[lane] ? DESKEW_DEPTH - 1 : 0;
        host[p].skew_change = 1;
      end
      fork
        begin rx_reset(0, 20); host[0].traffic_on = 1; end
        begin rx_reset(1, 20); host[1].traffic_on = 1; end
        begin rx_reset(2, 20); host[2].traffic_on = 1; end
        begin rx_reset(3, 20); host[3].traffic_on = 1; end
      join

      for (int p = 0; p < PORTS; p++) wait_for(p, first[p] + 1, 400, "burst after split alignment runs");
      waited = 0;
      do begin
        cycles(2);
        waited += 2;
        waiting = 0;
        for (int p = 0; p < PORTS; p++)
          if (model[p].accepted() > first[p] && !model[p].rec[first[p]].at_engine) waiting = 1;
      end while (waiting && waited < 120);
      for (int p = 0; p < PORTS; p++) begin
        if (model[p].accepted() <= first[p]) continue;
        tried++;
        if (short_run_seen[p] != 4)
          fail($sformatf("port %0d: round %0d, split alignment runs: the burst followed %0d alignment beats on lane 0, not 4",
                         p, round, short_run_seen[p]));
        delay = (model[p].rec[first[p]].t_engine - model[p].rec[first[p]].t_sent) / core_period_ns;
        if (model[p].rec[first[p]].at_engine && delay <= 120.0) begin
          taken++;
          if (delay > slowest) slowest = delay;
        end else begin
          fail($sformatf("port %0d: round %0d, split alignment runs of %0d and 4 beats: the burst was not taken (seq %0d)",
                         p, round, host[p].lead_align, model[p].rec[first[p]].seq));
        end
      end
      wait_quiet(4'hF, 3000, "after the burst after split alignment runs");
      for (int p = 0; p < PORTS; p++) begin
        if (host[p].rewinds != rewinds[p])
          fail($sformatf("port %0d: round %0d, split alignment runs: go-back-N resend of the burst", p, round));
        host[p].traffic_on = 0;
        host[p].max_new = -1;
      end
    end

    short_run_watch = 0;
    for (int p = 0; p < PORTS; p++) begin
      host[p].align_beats = 8;
      host[p].lead_align = 0;
      host[p].idle_after_reset = 4;
      profile_mixed(p, 0);
    end
    note($sformatf("bursts after split alignment runs taken at once: %0d of %0d, host to engine at most %.1f core cycles",
                   taken, tried, slowest));
    if (tried != 16 * PORTS) fail($sformatf("%0d bursts sent after split alignment runs, expected %0d", tried, 16 * PORTS));
  endtask

  // A receive reset inside a long run of alignment beats on an aligned link. The lane words
  // from before the reset are dropped, so the run seen from the release starts on every lane
  // at once and the lock takes no skew. The end of the run then comes as a partial beat, which
  // catches the late lanes inside the run, and the next run of exactly 4 alignment beats, 1 to
  // 3 idle beats later, must lock for the burst of one search request right after it. Each
  // such round is followed by one with a partial alignment beat 1 to 3 idle beats before the
  // run of 4, mostly on the late lanes, with the same skew. After 1 idle beat the partial word
  // of a late lane is a run start still in the window when the run of 4 locks, so most of
  // these rounds have 1 idle beat.
  task automatic reset_in_long_run(int p);
    host[p].align_across_reset = 1;
    while (rx_bus[p] != {8{ALIGN_WORD}}) @(posedge rx_clk_full[p]);
    repeat (rng.range(DESKEW_DEPTH - 1, 8)) @(posedge rx_clk_full[p]);
    // 20 to 40 ns
    rx_reset(p, rng.range(23, 44));
    host[p].traffic_on = 1;
  endtask

  task automatic resets_in_long_runs();
    int tried[2][PORTS];
    int taken[2][PORTS];
    int tried_all[2];
    int taken_all[2];
    logic [7:0] late_lanes[PORTS];
    int resends;
    int missed;
    int rounds;
    real slowest;
    rounds = 48;
    budget_cycles += 10000;
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "before the resets inside long alignment runs");
    cycles(8);
    for (int p = 0; p < PORTS; p++) begin
      host[p].align_beats = 4;
      host[p].burst_beats_min = 2;
      for (int relock = 0; relock < 2; relock++) begin
        tried[relock][p] = 0;
        taken[relock][p] = 0;
      end
    end
    resends = 0;
    missed = 0;
    slowest = 0.0;

    short_run_watch = 1;
    fork
      watch_short_runs(0);
      watch_short_runs(1);
      watch_short_runs(2);
      watch_short_runs(3);
    join_none

    for (int round = 0; round < rounds; round++) begin
      bit relock;
      string what;
      longint first[PORTS];
      int rewinds[PORTS];
      int idle[PORTS];
      int waited;
      bit waiting;
      real delay;
      relock = round % 2 == 1;
      for (int p = 0; p < PORTS; p++) begin
        first[p] = model[p].accepted();
        rewinds[p] = host[p].rewinds;
        short_run_seen[p] = -1;
        host[p].max_new = host[p].new_count + 1;
        idle[p] = rng.chance(relock ? 75 : 50) ? 1 : rng.range(2, 3);
        if (relock) begin
          host[p].partial_lanes = rng.chance(75) ? late_lanes[p] : 8'(rng.range(1, 254));
          host[p].idle_after_partial = idle[p];
          host[p].traffic_on = 1;
        end else begin
          host[p].release_align = rng.range(3, 9);
          host[p].idle_after_reset = idle[p];

          // lanes 0, 2, 3 and 5 late, then random sets late by the full range, then random skew
          if (round >= rounds - 8) begin
            next_skew(p, 8 + round);
            for (int lane = 0; lane < 8; lane++) late_lanes[p][lane] = host[p].lane_skew[lane] == DESKEW_DEPTH - 1;
          end else begin
            late_lanes[p] = round == 0 ? 8'b0010_1101 : 8'(rng.range(1, 254));
            for (int lane = 0; lane < 8; lane++) host[p].lane_skew[lane] = late_lanes[p][lane] ? DESKEW_DEPTH - 1 : 0;
            host[p].skew_change = 1;
          end
        end
      end
      if (relock) begin
        what = "partial alignment beat";
      end else begin
        what = "reset inside a long alignment run";
        fork
          reset_in_long_run(0);
          reset_in_long_run(1);
          reset_in_long_run(2);
          reset_in_long_run(3);
        join
      end

      for (int p = 0; p < PORTS; p++) wait_for(p, first[p] + 1, 400, {"burst after a ", what});
      waited = 0;
      do begin
        cycles(2);
        waited += 2;
        waiting = 0;
        for (int p = 0; p < PORTS; p++)
          if (model[p].accepted() > first[p] && !model[p].rec[first[p]].at_engine) waiting = 1;
      end while (waiting && waited < 120);
      for (int p = 0; p < PORTS; p++) begin
        if (model[p].accepted() <= first[p]) continue;
        tried[relock][p]++;
        if (short_run_seen[p] != 4)
          fail($sformatf("port %0d: round %0d, %s: the burst followed %0d alignment beats on lane 0, not 4", p, round, what,
                         short_run_seen[p]));
        delay = (model[p].rec[first[p]].t_engine - model[p].rec[first[p]].t_sent) / core_period_ns;
        if (model[p].rec[first[p]].at_engine && delay <= 120.0) begin
          taken[relock][p]++;
          if (delay > slowest) slowest = delay;
        end else begin
          missed++;
          fail($sformatf("port %0d: round %0d, %s, late lanes %b, %0d idle beats: the burst was not taken (seq %0d)",
                         p, round, what, late_lanes[p], idle[p], model[p].rec[first[p]].seq));
        end
      end
      wait_quiet(4'hF, 3000, {"after the burst after a ", what});
      for (int p = 0; p < PORTS; p++) begin
        if (host[p].rewinds != rewinds[p]) begin
          resends++;
          fail($sformatf("port %0d: round %0d, %s: go-back-N resend of the burst", p, round, what));
        end
        host[p].traffic_on = 0;
        host[p].max_new = -1;
      end
    end

    short_run_watch = 0;
    for (int p = 0; p < PORTS; p++) begin
      host[p].align_beats = 8;
      host[p].idle_after_reset = 4;
      host[p].idle_after_partial = 8;
      profile_mixed(p, 0);
    end
    for (int relock = 0; relock < 2; relock++) begin
      tried_all[relock] = 0;
      taken_all[relock] = 0;
      for (int p = 0; p < PORTS; p++) begin
        tried_all[relock] += tried[relock][p];
        taken_all[relock] += taken[relock][p];
      end
    end
    note($sformatf("bursts taken at once after a receive reset inside a long alignment run: %0d of %0d (ports %0d %0d %0d %0d), after a partial alignment beat and 1 to 3 idle beats: %0d of %0d (ports %0d %0d %0d %0d), %0d not taken in time, %0d resends, host to engine at most %.1f core cycles",
                   taken_all[0], tried_all[0], taken[0][0], taken[0][1], taken[0][2], taken[0][3],
                   taken_all[1], tried_all[1], taken[1][0], taken[1][1], taken[1][2], taken[1][3], missed, resends, slowest));
    if (tried_all[0] != rounds / 2 * PORTS || tried_all[1] != rounds / 2 * PORTS)
      fail($sformatf("%0d and %0d bursts sent after resets inside long alignment runs and after partial beats, expected %0d each",
                     tried_all[0], tried_all[1], rounds / 2 * PORTS));
  endtask

  // transmit restarts
  // The multiplexer's output starts on the rising PHY edge after two falling ones. The domain
  // takes its reset on its first two edges, TX_CFG's frozen flag crosses on the next two and
  // is loaded on the third, and the packer's first edge loads an alignment beat. Counted in
  // rising PHY edges from the release, that is the 7th when the release falls in a high phase
  // and the 8th in a low phase. A PHY clock that stopped high across the reset keeps the
  // output high, and its restart (a falling edge) counts as the first falling edge.
  task automatic aim_tx_phase(int p, bit high);
    longint now;
    longint target;
    int quarter;
    if (high) @(posedge tx_phy_clock[p]);
    else @(negedge tx_phy_clock[p]);
    quarter = (tx_half_rate[p] ? 2 : 1) * port_ps[p][1] / 4;
    now = longint'($realtime * 1000.0);
    target = now + rng.range(quarter / 2, 3 * quarter / 2);
    while (on_clock_edge(target)) target += 5;
    #((target - now) / 1000.0);
  endtask

  task automatic edges_to_align(int p, output int edges);
    bit idle_seen;
    edges = 0;
    idle_seen = 0;
    do begin
      @(posedge tx_phy_clock[p]);
      edges++;
      @(negedge tx_phy_clock[p]);
      if (tx_bus[p] == {4{IDLE_WORD}}) idle_seen = 1;
    end while (!(idle_seen && tx_bus[p] == {4{ALIGN_WORD}}) && edges < 40);
  endtask

  task automatic tx_restart(int p, int kind);
    int edges;
    int expected;
    bit high;
    string start;
    traffic(4'(1 << p), 0);
    wait_quiet(4'(1 << p), 4000, "before a transmit restart");
    high = kind != 0;
    aim_tx_phase(p, high);
    if (kind == 2) tx_clock_held[p] = 1;
    tx_rst_n[p] = 0;
    #(12 * port_period(p, 1));
    if (kind == 2) begin
      settle();
      host[p].tx_cfg = registers.tx_cfg[p];
      tx_rst_n[p] = 1;
      #(12 * port_period(p, 1));
      @(negedge tx_phy_clock[p]);
      tx_clock_held[p] = 0;
      expected = 7;
    end else begin
      aim_tx_phase(p, high);
      host[p].tx_cfg = registers.tx_cfg[p];
      tx_rst_n[p] = 1;
      expected = high ? 7 : 8;
    end
    edges_to_align(p, edges);
    case (kind)
      0: start = "a release in a low phase";
      1: start = "a release in a high phase";
      default: start = "the restart of a clock held high";
    endcase
    note($sformatf("port %0d: first alignment beat on rising PHY edge %0d after %s", p, edges, start));
    if (edges != expected)
      fail($sformatf("port %0d: first alignment beat on rising PHY edge %0d after %s, expected %0d", p, edges, start, expected));
    traffic(4'(1 << p), 1);
    cycles(80);
  endtask

  task automatic tx_restarts(int p);
    budget_cycles += 2000;
    for (int i = 0; i < 8; i++) tx_restart(p, i % 3);
    traffic(4'(1 << p), 0);
    wait_quiet(4'(1 << p), 4000, "after the transmit restarts");
    readout(4'(1 << p));
  endtask

  // Overruns whose last request starts in the last data beat and runs past it, on every
  // port, until each port has had three. Each must be dropped and sent again.
  task automatic crossing_overruns();
    int sent[PORTS];
    int waited;
    bit short_of;
    budget_cycles += 8000;
    for (int p = 0; p < PORTS; p++) begin
      profile_mixed(p, 0);
      host[p].burst_beats_min = 8;
      host[p].burst_beats_max = 8;
      sent[p] = host[p].overruns_crossing;
    end
    traffic(4'hF, 1);
    for (int round = 0; round < 24; round++) begin
      int crossing_before[PORTS];
      int rewinds[PORTS];
      cycles(40);
      for (int p = 0; p < PORTS; p++) begin
        crossing_before[p] = host[p].overruns_crossing;
        rewinds[p] = host[p].rewinds;
        host[p].corrupt_queue.push_back(CORRUPT_OVERRUN);
      end
      waited = 0;
      while ((host[0].corrupt_queue.size() | host[1].corrupt_queue.size() | host[2].corrupt_queue.size()
              | host[3].corrupt_queue.size()) != 0 && waited < 2000) begin
        cycles(4);
        waited += 4;
      end
      for (int p = 0; p < PORTS; p++)
        if (host[p].overruns_crossing != crossing_before[p]) wait_rewind(p, rewinds[p] + 1, "an overrun from the last data beat");
      short_of = 0;
      for (int p = 0; p < PORTS; p++) if (host[p].overruns_crossing - sent[p] < 3) short_of = 1;
      if (!short_of) break;
    end
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d: %0d overruns from the last data beat", p, host[p].overruns_crossing - sent[p]));
      if (host[p].overruns_crossing - sent[p] < 3)
        fail($sformatf("port %0d: only %0d overruns from the last data beat", p, host[p].overruns_crossing - sent[p]));
    end
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "after the overruns");
  endtask

  // core resets under full load, which cut result bursts on the lanes (g_reset_cut)
  task automatic loaded_core_resets();
    int cut_before;
    budget_cycles += 4000;
    cut_before = 0;
    for (int p = 0; p < PORTS; p++) begin
      profile_full(p);
      cut_before += cuts_seen[p];
    end
    engines(100, 4, 8);
    for (int i = 0; i < 8; i++) begin
      traffic(4'hF, 1);
      cycles(rng.range(150, 250));
      core_reset(8);
    end
    traffic(4'hF, 1);
    cycles(300);
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "after the loaded core resets");
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d: %0d result bursts with data beats still to take at a core reset", p, cuts_seen[p]));
      cut_before -= cuts_seen[p];
    end
    if (cut_before == 0) fail("no core reset found a result burst with data beats still to take");
    readout(4'hF);
  endtask

  // lanes after a core reset
  // A beat seen at a falling transmit edge was loaded at the rising edge before it. No
  // start-of-burst may be loaded from the first rising edge after core_rst_n falls until the
  // top releases the engine resets, the earliest point at which the core side is out of
  // reset. The first credit burst that ends after the fall must carry a zero credit word.
  // The host's decoder waives the beats that follow a fall, so these checks stand apart.
  int resets_in_burst[PORTS] = '{0, 0, 0, 0};
  bit credit_awaited[PORTS] = '{0, 0, 0, 0};

  for (genvar p = 0; p < PORTS; p++) begin : g_reset_lanes
    realtime fall_time = 0;
    realtime ready_time = 0;
    realtime load_time = 0;
    bit ready = 1;
    bit watching = 0;
    int edges = 0;
    int phase = 0;
    int left = 0;
    logic [127:0] start = '0;

    always @(negedge core_rst_n) begin
      fall_time = $realtime;
      ready = 0;
      edges = 0;
      watching = tx_rst_n[p] && !scan_mode && clocks_set;
      credit_awaited[p] = watching;
    end

    always @(posedge eng_rst_n[0]) begin
      if (!ready) ready_time = $realtime;
      ready = 1;
    end

    always @(posedge tx_phy_clock[p]) begin
      load_time = $realtime;
      if (watching && load_time > fall_time) edges++;
    end

    always @(negedge tx_phy_clock[p]) begin
      logic [127:0] beat;
      bit window;
      beat = tx_bus[p];
      if (!tx_rst_n[p]) begin
        watching = 0;
        credit_awaited[p] = 0;
        phase = 0;
      end
      window = watching && load_time > fall_time && (!ready || load_time <= ready_time);
      if (window && edges == 1 && phase != 0 && start[15:8] != 0) resets_in_burst[p]++;

      // a burst cut by idle or alignment beats, or by a new start
      if (phase == 1 && (beat == {4{IDLE_WORD}} || beat == {4{ALIGN_WORD}})) phase = 0;
      if (phase == 2 && beat[31:24] != END_BYTE) phase = 0;

      case (phase)
        0: begin
          if (beat[31:24] == START_BYTE) begin
            if (window)
              fail($sformatf("port %0d: start-of-burst %08h with credit word %08h loaded on transmit edge %0d after core_rst_n fell at %.3f ns, before the core side was ready",
                             p, beat[31:0], beat[63:32], edges, fall_time));
            start = beat;
            left = beat[19:16] == 4'd0 ? (int'(beat[15:8]) + 1) / 2 : 0;
            phase = left > 0 ? 1 : 2;
          end
        end
        1: begin
          left--;
          if (left == 0) phase = 2;
        end
        default: begin
          if (credit_awaited[p] && load_time > fall_time && start[19:8] == 12'd0) begin
            credit_awaited[p] = 0;
            if (start[63:32] != 0)
              fail($sformatf("port %0d: first credit burst after core_rst_n fell at %.3f ns carries released %0d, next_seq %0d, taken %0d",
                             p, fall_time, start[63:48], start[47:40], start[39:32]));
            if (beat[23:0] != crc_beat(CRC_INIT, {128'd0, start}, 128))
              fail($sformatf("port %0d: first credit burst after core_rst_n fell at %.3f ns ends with a bad crc", p, fall_time));
          end
          phase = 0;
        end
      endcase
    end
  end

  // A core reset of length_ps, with the bench state cleared as in core_reset. The release is
  // moved off the clock edges, as settle does for the fall.
  task automatic brief_core_reset(int length_ps);
    longint now;
    longint target;
    traffic(4'hF, 0);
    settle();
    core_rst_n = 0;
    core_reset_on = 1;
    epoch++;
    registers.reset();
    for (int p = 0; p < PORTS; p++) begin
      model[p].reset_epoch();
      host[p].clear_state();
      for (int c = 0; c < 128; c++) hold_result[p][c] = 0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      engine[e].stray_port.delete();
      engine[e].stray_ctx.delete();
    end
    now = longint'($realtime * 1000.0);
    target = now + length_ps;
    while (on_clock_edge(target)) target += 3;
    #((target - now) / 1000.0);
    core_rst_n = 1;

    // the engine reset checks sample at falling core edges, which a short reset can miss
    run_cycles = 0;
    core_reset_end = core_cycle;

    // The top's reset synchronizer outlasts a reset shorter than a core cycle, and an engine
    // can still offer a result between the fall and its own reset. The bench therefore counts
    // the reset as asserted until the engine resets rise.
    if (eng_rst_n[0] === 1'b1) @(negedge eng_rst_n[0]);
    @(posedge eng_rst_n[0]);
    core_reset_on = 0;
  endtask

  // every port's transmit rate, changed inside a transmit reset
  task automatic set_tx_rate(bit half);
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "before a transmit rate change");
    for (int p = 0; p < PORTS; p++) begin
      settle();
      tx_rst_n[p] = 0;
      #(8 * port_period(p, 1));
      tx_half_rate[p] = half;
      #(8 * port_period(p, 1));
      settle();
      host[p].tx_cfg = registers.tx_cfg[p];
      tx_rst_n[p] = 1;
    end
    cycles(80);
  endtask

  // Core resets of 0.3 to 10 core cycles at random phases while results flow on every port,
  // at full and then at half transmit rate. Half of them are under 3 cycles, where the
  // release can come before the transmit side has seen the reset.
  task automatic short_core_resets();
    localparam int RESETS = 36;
    int in_burst[PORTS];
    budget_cycles += 2 * RESETS * 200 + 6000;
    for (int p = 0; p < PORTS; p++) profile_full(p);
    engines(100, 4, 8);
    for (int half = 0; half < 2; half++) begin
      string rate;
      rate = half ? "half" : "full";
      set_tx_rate(half);
      for (int p = 0; p < PORTS; p++) in_burst[p] = resets_in_burst[p];
      for (int i = 0; i < RESETS; i++) begin
        int length_ps;
        int waited;
        bit waiting;
        traffic(4'hF, 1);
        cycles(rng.range(60, 120));
        if (i % 2 == 0) length_ps = rng.range(3 * core_ps / 10, 3 * core_ps);
        else length_ps = rng.range(3 * core_ps, 10 * core_ps);
        brief_core_reset(length_ps);
        waited = 0;
        do begin
          cycles(1);
          waited++;
          waiting = 0;
          for (int p = 0; p < PORTS; p++) if (credit_awaited[p]) waiting = 1;
        end while (waiting && waited < 60);
        for (int p = 0; p < PORTS; p++)
          if (credit_awaited[p])
            fail($sformatf("port %0d: no credit burst ended within 60 core cycles of a core reset of %.2f core cycles",
                           p, real'(length_ps) / core_ps));
        cycles(40);
      end
      for (int p = 0; p < PORTS; p++) begin
        note($sformatf("port %0d: %0d of %0d core resets at %s transmit rate found a result burst under way", p,
                       resets_in_burst[p] - in_burst[p], RESETS, rate));
        if (resets_in_burst[p] - in_burst[p] < RESETS / 4)
          fail($sformatf("port %0d: only %0d of %0d core resets at %s transmit rate found a result burst under way", p,
                         resets_in_burst[p] - in_burst[p], RESETS, rate));
      end
    end
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "after the short core resets");
    set_tx_rate(0);
    readout(4'hF);
  endtask

  // Every engine stalled under full load, twelve times after a random stretch of traffic, so
  // that each request FIFO fills while its reader waits at every pointer value modulo 4. The
  // bursts that find a FIFO full are dropped whole and sent again, and the model fails a
  // drop that starts inside a burst whose first requests were taken.
  task automatic full_fifo_stalls();
    int dropped[PORTS];
    int window = queue_credits;
    budget_cycles += 10000;
    // a host that ignores the queue window, so that the stalls fill the request FIFO
    queue_credits = 256;
    for (int p = 0; p < PORTS; p++) begin
      profile_full(p);
      model[p].drops_allowed = 1;
      dropped[p] = model[p].bursts_dropped;
    end
    engines(100, 3, 3);
    traffic(4'hF, 1);
    for (int i = 0; i < 12; i++) begin
      cycles(rng.range(100, 200));
      for (int e = 0; e < ENGINES; e++) engine[e].stall_count = 300;
      cycles(rng.range(300, 400));
    end
    traffic(4'hF, 0);
    wait_quiet(4'hF, 6000, "after the full FIFO stalls");
    queue_credits = window;
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d: %0d dropped runs of bursts sent again in the full FIFO stalls", p,
                     model[p].bursts_dropped - dropped[p]));
      if (model[p].bursts_dropped - dropped[p] < 6)
        fail($sformatf("port %0d: only %0d dropped runs in twelve full FIFO stalls", p, model[p].bursts_dropped - dropped[p]));
      model[p].drops_allowed = 0;
    end
    readout(4'hF);
  endtask

  task automatic run_scan();
    budget_cycles = 6000;
    // each port writes a register that no other port touches until the read-back
    for (int p = 0; p < PORTS; p++) begin
      profile_mixed(p, 0);
      host[p].config_percent = 5;
      config_op(p, TYPE_WRITE, reg_rx_cfg(p), (rng.word() & 32'hFFFF_FF00) | 32'h0000_0001);
      config_op(p, TYPE_READ, reg_rx_cfg(p), 0);
    end
    config_op(0, TYPE_WRITE, REG_SCRATCH, rng.word());
    config_op(0, TYPE_READ, REG_SCRATCH, 0);
    engines(90, 1, 8);
    power_on();
    traffic(4'hF, 1);
    cycles(1200);
    traffic(4'hF, 0);
    wait_quiet(4'hF, 4000, "scan drain");
    readout(4'hF);
  endtask

  initial begin
    longint seed;
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.888889;
    run_seed = seed;
    show_bursts = $test$plusargs("show_bursts");
    if (!$value$plusargs("lag_allowance=%f", lag_allowance)) lag_allowance = 4.0;
    void'($value$plusargs("latency_min=%d", workload_latency_min));
    void'($value$plusargs("latency_max=%d", workload_latency_max));
    void'($value$plusargs("host_credits=%d", host_credits));
    void'($value$plusargs("queue_credits=%d", queue_credits));
    for (int i = 0; i < test_name.len(); i++) run_seed = run_seed * 31 + longint'(test_name[i]);
    if (test_name == "scan") begin
      scan_mode = 1;
      period = 5.0;
    end
    rng = new(run_seed);
    core_period_ns = period;
    core_ps = int'(period * 1000.0 + 0.5);
    core_phase_ps = rng.range(0, core_ps - 1);
    for (int p = 0; p < PORTS; p++) begin
      for (int d = 0; d < 2; d++) port_ps[p][d] = core_ps + rng.range(-1, 1);
      for (int c = 0; c < 4; c++) phase_ps[p][c] = rng.range(0, 2 * core_ps - 1);
    end

    // the host and engines follow scan_clk edge for edge
    if (scan_mode) begin
      core_phase_ps = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int d = 0; d < 2; d++) port_ps[p][d] = core_ps;
        for (int c = 0; c < 4; c++) phase_ps[p][c] = 0;
      end
    end
    registers = new();
    for (int p = 0; p < PORTS; p++) begin
      model[p] = new(p);
      host[p] = new();
    end
    for (int e = 0; e < ENGINES; e++) engine[e] = new();
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < 128; c++) hold_result[p][c] = 0;
    budget_cycles = 40000;
    note($sformatf("test %s, seed %0d, core period %0d ps", test_name, seed, core_ps));
    clocks_set = 1;

    case (test_name)
      "workload": run_workload(workload_latency_min, workload_latency_max, "");
      "spread": run_workload(20, 60, "spread_");
      "mixed": run_mixed();
      "halfrate": begin
        run_halfrate();
        tx_restarts(0);
        tx_rate_changes();
        keepalive_rate_changes();
      end
      "crc": begin
        run_crc();
        crossing_overruns();
      end
      "config": begin
        run_config();
        config_after_searches();
      end
      "stalls": begin
        run_stalls();
        full_fifo_stalls();
        budget_cycles += 24000;
        backlog_holds();
      end
      "backlog": run_backlog();
      "cfgload": run_cfgload();
      "resets": begin
        run_resets();
        loaded_core_resets();
        short_core_resets();
      end
      "replay": run_replay();
      "latency": run_latency();
      "deskew": begin
        run_deskew();
        short_alignment_runs();
        split_alignment_runs();
        resets_in_long_runs();
      end
      "scan": run_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    summary();
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end
endmodule
