`timescale 1ps / 1fs

module xcheck_tb;

  import lle_pkg::*;

  localparam realtime FULL_PERIOD = 888.889;
  localparam realtime SCAN_PERIOD = 5000.0;

  // windows in core cycles
  localparam int RESET_CYCLES = 32;
  localparam int RESET_SETTLE = 4;
  localparam int RELEASE_SPREAD = 8;
  localparam int CHECK_CYCLES = 1200;

  // A port clock leaves its clock multiplexer only after the leg synchronizers have seen
  // the transmit reset released, and its first edge, still in reset, loads the lanes. That
  // edge comes within three cycles of the active clock, so the lanes are checked from the
  // fourth on.
  localparam int LANE_SETTLE = 4;

  localparam int ALIGN_EVERY = 16;
  localparam int ALIGNS_BEFORE_BURST = 6;
  localparam int ENGINE_LATENCY = 8;

  // random streams
  function automatic int base_seed();
    int value;
    if (!$value$plusargs("seed=%d", value)) begin
      value = 1;
    end
    return value;
  endfunction

  function automatic realtime draw(input int stream, input realtime low, input realtime high);
    int state;
    int value;
    state = base_seed() * 97 + stream * 7919;
    value = $random(state);
    value = $random(state);
    return low + (high - low) * real'(value & 32'h7fff_ffff) / 2147483648.0;
  endfunction

  function automatic logic read_half_rate();
    int value;
    if (!$value$plusargs("half_rate=%d", value)) begin
      value = 0;
    end
    return value != 0;
  endfunction

  // stimulus
  logic half_rate = read_half_rate();
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rx_clk_full [PORTS] = '{default: 1'b0};
  logic rx_clk_half [PORTS];
  logic tx_clk_full [PORTS] = '{default: 1'b0};
  logic tx_clk_half [PORTS];
  logic rx_rst_n [PORTS] = '{default: 1'b1};
  logic tx_rst_n [PORTS] = '{default: 1'b1};
  logic [31:0] rx_lane [PORTS][RX_LANES];
  logic eng_req_ready [ENGINES] = '{default: 1'b1};
  logic eng_rsp_valid [ENGINES] = '{default: 1'b0};
  logic [RSP_BITS-1:0] eng_rsp_data [ENGINES] = '{default: '0};
  logic [1:0] eng_rsp_port [ENGINES] = '{default: '0};
  logic [CTX_BITS-1:0] eng_rsp_ctx [ENGINES] = '{default: '0};

  // observed
  logic [127:0] scan_out;
  logic [31:0] tx_lane [PORTS][TX_LANES];
  logic eng_req_valid [ENGINES];
  logic [REQ_BITS-1:0] eng_req_data [ENGINES];
  logic [1:0] eng_req_port [ENGINES];
  logic eng_rsp_ready [ENGINES];

  lle_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .p0_rx_clk_full(rx_clk_full[0]),
    .p0_rx_clk_half(rx_clk_half[0]),
    .p0_rx_half_rate(half_rate),
    .p0_rx_rst_n(rx_rst_n[0]),
    .p0_tx_clk_full(tx_clk_full[0]),
    .p0_tx_clk_half(tx_clk_half[0]),
    .p0_tx_half_rate(half_rate),
    .p0_tx_rst_n(tx_rst_n[0]),
    .p0_rx_lane0(rx_lane[0][0]),
    .p0_rx_lane1(rx_lane[0][1]),
    .p0_rx_lane2(rx_lane[0][2]),
    .p0_rx_lane3(rx_lane[0][3]),
    .p0_rx_lane4(rx_lane[0][4]),
    .p0_rx_lane5(rx_lane[0][5]),
    .p0_rx_lane6(rx_lane[0][6]),
    .p0_rx_lane7(rx_lane[0][7]),
    .p0_tx_lane0(tx_lane[0][0]),
    .p0_tx_lane1(tx_lane[0][1]),
    .p0_tx_lane2(tx_lane[0][2]),
    .p0_tx_lane3(tx_lane[0][3]),
    .p1_rx_clk_full(rx_clk_full[1]),
    .p1_rx_clk_half(rx_clk_half[1]),
    .p1_rx_half_rate(half_rate),
    .p1_rx_rst_n(rx_rst_n[1]),
    .p1_tx_clk_full(tx_clk_full[1]),
    .p1_tx_clk_half(tx_clk_half[1]),
    .p1_tx_half_rate(half_rate),
    .p1_tx_rst_n(tx_rst_n[1]),
    .p1_rx_lane0(rx_lane[1][0]),
    .p1_rx_lane1(rx_lane[1][1]),
    .p1_rx_lane2(rx_lane[1][2]),
    .p1_rx_lane3(rx_lane[1][3]),
    .p1_rx_lane4(rx_lane[1][4]),
    .p1_rx_lane5(rx_lane[1][5]),
    .p1_rx_lane6(rx_lane[1][6]),
    .p1_rx_lane7(rx_lane[1][7]),
    .p1_tx_lane0(tx_lane[1][0]),
    .p1_tx_lane1(tx_lane[1][1]),
    .p1_tx_lane2(tx_lane[1][2]),
    .p1_tx_lane3(tx_lane[1][3]),
    .p2_rx_clk_full(rx_clk_full[2]),
    .p2_rx_clk_half(rx_clk_half[2]),
    .p2_rx_half_rate(half_rate),
    .p2_rx_rst_n(rx_rst_n[2]),
    .p2_tx_clk_full(tx_clk_full[2]),
    .p2_tx_clk_half(tx_clk_half[2]),
    .p2_tx_half_rate(half_rate),
    .p2_tx_rst_n(tx_rst_n[2]),
    .p2_rx_lane0(rx_lane[2][0]),
    .p2_rx_lane1(rx_lane[2][1]),
    .p2_rx_lane2(rx_lane[2][2]),
    .p2_rx_lane3(rx_lane[2][3]),
    .p2_rx_lane4(rx_lane[2][4]),
    .p2_rx_lane5(rx_lane[2][5]),
    .p2_rx_lane6(rx_lane[2][6]),
    .p2_rx_lane7(rx_lane[2][7]),
    .p2_tx_lane0(tx_lane[2][0]),
    .p2_tx_lane1(tx_lane[2][1]),
    .p2_tx_lane2(tx_lane[2][2]),
    .p2_tx_lane3(tx_lane[2][3]),
    .p3_rx_clk_full(rx_clk_full[3]),
    .p3_rx_clk_half(rx_clk_half[3]),
    .p3_rx_half_rate(half_rate),
    .p3_rx_rst_n(rx_rst_n[3]),
    .p3_tx_clk_full(tx_clk_full[3]),
    .p3_tx_clk_half(tx_clk_half[3]),
    .p3_tx_half_rate(half_rate),
    .p3_tx_rst_n(tx_rst_n[3]),
    .p3_rx_lane0(rx_lane[3][0]),
    .p3_rx_lane1(rx_lane[3][1]),
    .p3_rx_lane2(rx_lane[3][2]),
    .p3_rx_lane3(rx_lane[3][3]),
    .p3_rx_lane4(rx_lane[3][4]),
    .p3_rx_lane5(rx_lane[3][5]),
    .p3_rx_lane6(rx_lane[3][6]),
    .p3_rx_lane7(rx_lane[3][7]),
    .p3_tx_lane0(tx_lane[3][0]),
    .p3_tx_lane1(tx_lane[3][1]),
    .p3_tx_lane2(tx_lane[3][2]),
    .p3_tx_lane3(tx_lane[3][3]),
    .eng0_req_valid(eng_req_valid[0]),
    .eng0_req_ready(eng_req_ready[0]),
    .eng0_req_data(eng_req_data[0]),
    .eng0_req_port(eng_req_port[0]),
    .eng0_rsp_valid(eng_rsp_valid[0]),
    .eng0_rsp_ready(eng_rsp_ready[0]),
    .eng0_rsp_data(eng_rsp_data[0]),
    .eng0_rsp_port(eng_rsp_port[0]),
    .eng0_rsp_ctx(eng_rsp_ctx[0]),
    .eng1_req_valid(eng_req_valid[1]),
    .eng1_req_ready(eng_req_ready[1]),
    .eng1_req_data(eng_req_data[1]),
    .eng1_req_port(eng_req_port[1]),
    .eng1_rsp_valid(eng_rsp_valid[1]),
    .eng1_rsp_ready(eng_rsp_ready[1]),
    .eng1_rsp_data(eng_rsp_data[1]),
    .eng1_rsp_port(eng_rsp_port[1]),
    .eng1_rsp_ctx(eng_rsp_ctx[1]),
    .eng2_req_valid(eng_req_valid[2]),
    .eng2_req_ready(eng_req_ready[2]),
    .eng2_req_data(eng_req_data[2]),
    .eng2_req_port(eng_req_port[2]),
    .eng2_rsp_valid(eng_rsp_valid[2]),
    .eng2_rsp_ready(eng_rsp_ready[2]),
    .eng2_rsp_data(eng_rsp_data[2]),
    .eng2_rsp_port(eng_rsp_port[2]),
    .eng2_rsp_ctx(eng_rsp_ctx[2]),
    .eng3_req_valid(eng_req_valid[3]),
    .eng3_req_ready(eng_req_ready[3]),
    .eng3_req_data(eng_req_data[3]),
    .eng3_req_port(eng_req_port[3]),
    .eng3_rsp_valid(eng_rsp_valid[3]),
    .eng3_rsp_ready(eng_rsp_ready[3]),
    .eng3_rsp_data(eng_rsp_data[3]),
    .eng3_rsp_port(eng_rsp_port[3]),
    .eng3_rsp_ctx(eng_rsp_ctx[3])
  );

  // partition boundary, both directions
  logic boundary_req_valid [PORTS];
  logic boundary_rsp_tx_ready [PORTS];
  logic [4:0] boundary_rsp_freed [PORTS];
  logic boundary_req_credit [PORTS];
  logic boundary_rsp_valid [PORTS];

  assign boundary_req_valid[0] = dut.u_port0.req_valid;
  assign boundary_req_valid[1] = dut.u_port1.req_valid;
  assign boundary_req_valid[2] = dut.u_port2.req_valid;
  assign boundary_req_valid[3] = dut.u_port3.req_valid;
  assign boundary_rsp_tx_ready[0] = dut.u_port0.rsp_tx_ready;
  assign boundary_rsp_tx_ready[1] = dut.u_port1.rsp_tx_ready;
  assign boundary_rsp_tx_ready[2] = dut.u_port2.rsp_tx_ready;
  assign boundary_rsp_tx_ready[3] = dut.u_port3.rsp_tx_ready;
  assign boundary_rsp_freed[0] = dut.u_port0.rsp_freed;
  assign boundary_rsp_freed[1] = dut.u_port1.rsp_freed;
  assign boundary_rsp_freed[2] = dut.u_port2.rsp_freed;
  assign boundary_rsp_freed[3] = dut.u_port3.rsp_freed;
  assign boundary_req_credit[0] = dut.u_port0.req_credit;
  assign boundary_req_credit[1] = dut.u_port1.req_credit;
  assign boundary_req_credit[2] = dut.u_port2.req_credit;
  assign boundary_req_credit[3] = dut.u_port3.req_credit;
  assign boundary_rsp_valid[0] = dut.u_port0.rsp_valid;
  assign boundary_rsp_valid[1] = dut.u_port1.rsp_valid;
  assign boundary_rsp_valid[2] = dut.u_port2.rsp_valid;
  assign boundary_rsp_valid[3] = dut.u_port3.rsp_valid;

  // verdicts
  bit reset_held = 1'b0;
  bit running = 1'b0;
  int unknown_samples = 0;
  int reset_errors = 0;
  longint core_samples = 0;
  longint lane_samples = 0;
  bit reported [string];

  function automatic void expect_known(input string name, input logic [REQ_BITS-1:0] value);
    if (!$isunknown(value)) begin
      return;
    end
    unknown_samples++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $error("xcheck: %s is unknown at %t (%0h)", name, $realtime, value);
    end
  endfunction

  function automatic void expect_low(input string name, input logic value);
    if (value !== 1'b0) begin
      reset_errors++;
      if (!reported.exists({name, " in reset"})) begin
        reported[{name, " in reset"}] = 1'b1;
        $error("xcheck: %s is %b during core reset at %t", name, value, $realtime);
      end
    end
  endfunction

  /* verilator lint_off ZERODLY */

  // clocks
  // Each port clock has its own phase and a period a fraction of a picosecond off the
  // nominal one, so the domains drift against the core clock over the run.
  always #(FULL_PERIOD / 2.0) core_clk = !core_clk;
  always #(SCAN_PERIOD / 2.0) scan_clk = !scan_clk;

  // core cycle count, for the engine latency
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // The resets fall just after time 0 rather than start low, because the reset
  // synchronizers clear on the falling edge and a level held from time 0 gives none.
  localparam realtime RESET_ASSERT = 100.0;

  initial begin
    #(RESET_ASSERT);
    core_rst_n = 1'b0;
    #(RESET_CYCLES * FULL_PERIOD - RESET_ASSERT + draw(99, 0.0, RELEASE_SPREAD * FULL_PERIOD));
    core_rst_n = 1'b1;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    realtime rx_period;
    realtime tx_period;

    initial begin
      rx_period = FULL_PERIOD + draw(4 * p, -0.5, 0.5);
      #(draw(4 * p + 1, 0.0, FULL_PERIOD));
      forever #(rx_period / 2.0) rx_clk_full[p] = !rx_clk_full[p];
    end

    initial begin
      tx_period = FULL_PERIOD + draw(4 * p + 2, -0.5, 0.5);
      #(draw(4 * p + 3, 0.0, FULL_PERIOD));
      forever #(tx_period / 2.0) tx_clk_full[p] = !tx_clk_full[p];
    end

    // the PHY divides the full-rate clock
    logic rx_half = 1'b0;
    logic tx_half = 1'b0;

    always @(posedge rx_clk_full[p]) rx_half <= !rx_half;
    always @(posedge tx_clk_full[p]) tx_half <= !tx_half;

    assign rx_clk_half[p] = rx_half;
    assign tx_clk_half[p] = tx_half;

    // resets, each released at its own time
    initial begin
      #(RESET_ASSERT);
      rx_rst_n[p] = 1'b0;
      #(RESET_CYCLES * FULL_PERIOD - RESET_ASSERT + draw(100 + 2 * p, 0.0, RELEASE_SPREAD * FULL_PERIOD));
      rx_rst_n[p] = 1'b1;
    end

    initial begin
      #(RESET_ASSERT);
      tx_rst_n[p] = 1'b0;
      #(RESET_CYCLES * FULL_PERIOD - RESET_ASSERT + draw(101 + 2 * p, 0.0, RELEASE_SPREAD * FULL_PERIOD));
      tx_rst_n[p] = 1'b1;
    end

    // receive lanes
    // Idle with an alignment beat every ALIGN_EVERY beats, and one burst that carries one
    // search request with sequence number 0 once the link has had time to align.
    logic rx_clk;
    int beat = 0;
    int aligns_after_reset = 0;
    int burst_beat = -1;
    logic [RX_LANES*32-1:0] burst [3];
    logic [31:0] lanes [RX_LANES] = '{default: IDLE_WORD};

    assign rx_clk = half_rate ? rx_clk_half[p] : rx_clk_full[p];

    initial begin
      logic [31:0] header;
      header = {TYPE_SEARCH, 4'd2, 8'd0, 16'hA000 + 16'(p)};
      burst[0] = (RX_LANES*32)'({SOB_BYTE, 16'h0000, 4'h0, 4'd1});
      burst[1] = (RX_LANES*32)'({32'h5EED_0001 + 32'(p), 32'hC0DE_0000 + 32'(p), header});
      burst[2] = (RX_LANES*32)'({EOB_BYTE, burst_crc(burst[0], burst[1])});
    end

    always @(negedge rx_clk) begin
      logic [RX_LANES*32-1:0] next_beat;
      next_beat = {RX_LANES{IDLE_WORD}};
      if (burst_beat >= 0) begin
        next_beat = burst[burst_beat];
        burst_beat = burst_beat == 2 ? -2 : burst_beat + 1;
      end else if (beat % ALIGN_EVERY == 0) begin
        next_beat = {RX_LANES{ALIGN_WORD}};
        if (rx_rst_n[p]) begin
          aligns_after_reset++;
        end
      end else if (burst_beat == -1 && aligns_after_reset >= ALIGNS_BEFORE_BURST && beat % ALIGN_EVERY == 4) begin
        next_beat = burst[0];
        burst_beat = 1;
      end
      for (int lane = 0; lane < RX_LANES; lane++) begin
        lanes[lane] <= next_beat[32*lane +: 32];
      end
      beat++;
    end

    assign rx_lane[p] = lanes;

    // transmit lanes, checked and decoded at the active transmit clock
    logic tx_clk;
    int align_beats = 0;
    int credit_bursts = 0;
    int result_bursts = 0;
    logic rx_aligned = 1'b0;
    int edges_after_reset = 0;

    assign tx_clk = half_rate ? tx_clk_half[p] : tx_clk_full[p];

    always @(negedge tx_clk) begin
      if (tx_rst_n[p] && edges_after_reset < LANE_SETTLE) begin
        edges_after_reset++;
      end
      if (running && edges_after_reset >= LANE_SETTLE) begin
        lane_samples++;
        for (int lane = 0; lane < TX_LANES; lane++) begin
          expect_known($sformatf("p%0d_tx_lane%0d", p, lane), REQ_BITS'(tx_lane[p][lane]));
        end
        if (tx_lane[p][0] === ALIGN_WORD) begin
          align_beats++;
        end else if (tx_lane[p][0][31:24] === SOB_BYTE && tx_lane[p][0][19:16] === 4'h0) begin
          if (tx_lane[p][0][15:8] === 8'd0) begin
            credit_bursts++;
          end else begin
            result_bursts++;
          end
          rx_aligned = tx_lane[p][2][0];
        end
      end
    end
  end

  /* verilator lint_on ZERODLY */

  function automatic logic [23:0] burst_crc(input logic [RX_LANES*32-1:0] start, input logic [RX_LANES*32-1:0] data);
    logic [23:0] crc;
    logic [2*RX_LANES*32-1:0] bits;
    logic feedback;
    crc = CRC_INIT;
    bits = {start, data};
    for (int i = 2 * RX_LANES * 32 - 1; i >= 0; i--) begin
      feedback = crc[23] ^ bits[i];
      crc = {crc[22:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC_POLY;
      end
    end
    return crc;
  endfunction

  // engines
  // Every request is answered after ENGINE_LATENCY cycles, in the order taken.
  typedef struct {
    logic [1:0] port;
    logic [CTX_BITS-1:0] ctx;
    longint due;
  } job_t;

  job_t jobs [ENGINES][$];
  int engine_requests [PORTS] = '{default: 0};

  always @(posedge core_clk) begin
    job_t job;
    for (int e = 0; e < ENGINES; e++) begin
      if (eng_req_valid[e] === 1'b1 && eng_req_ready[e]) begin
        job.port = eng_req_port[e];
        job.ctx = eng_req_data[e][16 +: CTX_BITS];
        job.due = cycle + longint'(ENGINE_LATENCY);
        jobs[e].push_back(job);
        if (!$isunknown(eng_req_port[e])) begin
          engine_requests[eng_req_port[e]]++;
        end
      end
      if (eng_rsp_valid[e] !== 1'b1 || eng_rsp_ready[e] === 1'b1) begin
        if (jobs[e].size() != 0 && jobs[e][0].due <= cycle) begin
          job = jobs[e].pop_front();
          eng_rsp_valid[e] <= 1'b1;
          eng_rsp_port[e] <= job.port;
          eng_rsp_ctx[e] <= job.ctx;
          eng_rsp_data[e] <= {32'h5EA2_C400 + 32'(e), 32'(cycle)};
        end else begin
          eng_rsp_valid[e] <= 1'b0;
        end
      end
    end
  end

  // core side checks
  // Outputs of the core clock must be known from RESET_SETTLE cycles into the reset on,
  // and low until the first reset is released.
  always @(negedge core_clk) begin
    if (reset_held) begin
      for (int e = 0; e < ENGINES; e++) begin
        expect_low($sformatf("eng%0d_req_valid", e), eng_req_valid[e]);
        expect_low($sformatf("eng%0d_rsp_ready", e), eng_rsp_ready[e]);
      end
      for (int p = 0; p < PORTS; p++) begin
        expect_low($sformatf("u_port%0d.req_valid", p), boundary_req_valid[p]);
        expect_low($sformatf("u_port%0d.rsp_tx_ready", p), boundary_rsp_tx_ready[p]);
      end
    end
    if (running) begin
      core_samples++;
      expect_known("scan_out", REQ_BITS'(scan_out));
      for (int e = 0; e < ENGINES; e++) begin
        expect_known($sformatf("eng%0d_req_valid", e), REQ_BITS'(eng_req_valid[e]));
        expect_known($sformatf("eng%0d_rsp_ready", e), REQ_BITS'(eng_rsp_ready[e]));
        if (eng_req_valid[e] === 1'b1) begin
          expect_known($sformatf("eng%0d_req_data", e), eng_req_data[e]);
          expect_known($sformatf("eng%0d_req_port", e), REQ_BITS'(eng_req_port[e]));
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        expect_known($sformatf("u_port%0d.req_valid", p), REQ_BITS'(boundary_req_valid[p]));
        expect_known($sformatf("u_port%0d.rsp_tx_ready", p), REQ_BITS'(boundary_rsp_tx_ready[p]));
        expect_known($sformatf("u_port%0d.rsp_freed", p), REQ_BITS'(boundary_rsp_freed[p]));
        expect_known($sformatf("u_port%0d.req_credit", p), REQ_BITS'(boundary_req_credit[p]));
        expect_known($sformatf("u_port%0d.rsp_valid", p), REQ_BITS'(boundary_rsp_valid[p]));
      end
    end
  end

  // run
  int align_seen [PORTS];
  int credit_seen [PORTS];
  int result_seen [PORTS];
  logic aligned_seen [PORTS];

  assign align_seen[0] = g_port[0].align_beats;
  assign align_seen[1] = g_port[1].align_beats;
  assign align_seen[2] = g_port[2].align_beats;
  assign align_seen[3] = g_port[3].align_beats;
  assign credit_seen[0] = g_port[0].credit_bursts;
  assign credit_seen[1] = g_port[1].credit_bursts;
  assign credit_seen[2] = g_port[2].credit_bursts;
  assign credit_seen[3] = g_port[3].credit_bursts;
  assign result_seen[0] = g_port[0].result_bursts;
  assign result_seen[1] = g_port[1].result_bursts;
  assign result_seen[2] = g_port[2].result_bursts;
  assign result_seen[3] = g_port[3].result_bursts;
  assign aligned_seen[0] = g_port[0].rx_aligned;
  assign aligned_seen[1] = g_port[1].rx_aligned;
  assign aligned_seen[2] = g_port[2].rx_aligned;
  assign aligned_seen[3] = g_port[3].rx_aligned;

  initial begin
    bit failed;
    $timeformat(-9, 3, " ns", 0);

    repeat (RESET_SETTLE) @(negedge core_clk);
    reset_held = 1'b1;
    running = 1'b1;
    repeat (RESET_CYCLES - RESET_SETTLE) @(negedge core_clk);
    reset_held = 1'b0;
    repeat (RELEASE_SPREAD + CHECK_CYCLES) @(negedge core_clk);
    running = 1'b0;

    // A window in which a port sent no credit burst, or whose request or result never
    // travelled, leaves part of the logic unobserved, and fails as well.
    failed = unknown_samples != 0 || reset_errors != 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("xcheck: port %0d: %0d alignment beats, %0d credit bursts, %0d result bursts, %0d requests at the engines, rx_aligned %b",
               p, align_seen[p], credit_seen[p], result_seen[p], engine_requests[p], aligned_seen[p]);
      if (align_seen[p] < 4 || credit_seen[p] == 0 || result_seen[p] == 0 || engine_requests[p] == 0) begin
        $error("xcheck: port %0d left the credit, request or result path unexercised", p);
        failed = 1'b1;
      end
    end
    $display("xcheck: %0d core samples, %0d lane samples, %0d unknown, %0d reset values wrong (half_rate %b, seed %0d)",
             core_samples, lane_samples, unknown_samples, reset_errors, half_rate, base_seed());
    if (failed) begin
      $error("xcheck: FAIL");
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule
