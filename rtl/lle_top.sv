module lle_top (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [127:0] scan_in,
  output logic [127:0] scan_out,
  input  logic p0_rx_clk_full,
  input  logic p0_rx_clk_half,
  input  logic p0_rx_half_rate,
  input  logic p0_rx_rst_n,
  input  logic p0_tx_clk_full,
  input  logic p0_tx_clk_half,
  input  logic p0_tx_half_rate,
  input  logic p0_tx_rst_n,
  input  logic [31:0] p0_rx_lane0,
  input  logic [31:0] p0_rx_lane1,
  input  logic [31:0] p0_rx_lane2,
  input  logic [31:0] p0_rx_lane3,
  input  logic [31:0] p0_rx_lane4,
  input  logic [31:0] p0_rx_lane5,
  input  logic [31:0] p0_rx_lane6,
  input  logic [31:0] p0_rx_lane7,
  output logic [31:0] p0_tx_lane0,
  output logic [31:0] p0_tx_lane1,
  output logic [31:0] p0_tx_lane2,
  output logic [31:0] p0_tx_lane3,
  input  logic p1_rx_clk_full,
  input  logic p1_rx_clk_half,
  input  logic p1_rx_half_rate,
  input  logic p1_rx_rst_n,
  input  logic p1_tx_clk_full,
  input  logic p1_tx_clk_half,
  input  logic p1_tx_half_rate,
  input  logic p1_tx_rst_n,
  input  logic [31:0] p1_rx_lane0,
  input  logic [31:0] p1_rx_lane1,
  input  logic [31:0] p1_rx_lane2,
  input  logic [31:0] p1_rx_lane3,
  input  logic [31:0] p1_rx_lane4,
  input  logic [31:0] p1_rx_lane5,
  input  logic [31:0] p1_rx_lane6,
  input  logic [31:0] p1_rx_lane7,
  output logic [31:0] p1_tx_lane0,
  output logic [31:0] p1_tx_lane1,
  output logic [31:0] p1_tx_lane2,
  output logic [31:0] p1_tx_lane3,
  input  logic p2_rx_clk_full,
  input  logic p2_rx_clk_half,
  input  logic p2_rx_half_rate,
  input  logic p2_rx_rst_n,
  input  logic p2_tx_clk_full,
  input  logic p2_tx_clk_half,
  input  logic p2_tx_half_rate,
  input  logic p2_tx_rst_n,
  input  logic [31:0] p2_rx_lane0,
  input  logic [31:0] p2_rx_lane1,
  input  logic [31:0] p2_rx_lane2,
  input  logic [31:0] p2_rx_lane3,
  input  logic [31:0] p2_rx_lane4,
  input  logic [31:0] p2_rx_lane5,
  input  logic [31:0] p2_rx_lane6,
  input  logic [31:0] p2_rx_lane7,
  output logic [31:0] p2_tx_lane0,
  output logic [31:0] p2_tx_lane1,
  output logic [31:0] p2_tx_lane2,
  output logic [31:0] p2_tx_lane3,
  input  logic p3_rx_clk_full,
  input  logic p3_rx_clk_half,
  input  logic p3_rx_half_rate,
  input  logic p3_rx_rst_n,
  input  logic p3_tx_clk_full,
  input  logic p3_tx_clk_half,
  input  logic p3_tx_half_rate,
  input  logic p3_tx_rst_n,
  input  logic [31:0] p3_rx_lane0,
  input  logic [31:0] p3_rx_lane1,
  input  logic [31:0] p3_rx_lane2,
  input  logic [31:0] p3_rx_lane3,
  input  logic [31:0] p3_rx_lane4,
  input  logic [31:0] p3_rx_lane5,
  input  logic [31:0] p3_rx_lane6,
  input  logic [31:0] p3_rx_lane7,
  output logic [31:0] p3_tx_lane0,
  output logic [31:0] p3_tx_lane1,
  output logic [31:0] p3_tx_lane2,
  output logic [31:0] p3_tx_lane3,
  output logic eng0_req_valid,
  input  logic eng0_req_ready,
  output logic [319:0] eng0_req_data,
  output logic [1:0] eng0_req_port,
  input  logic eng0_rsp_valid,
  output logic eng0_rsp_ready,
  input  logic [63:0] eng0_rsp_data,
  input  logic [1:0] eng0_rsp_port,
  input  logic [6:0] eng0_rsp_ctx,
  output logic eng0_rst_n,
  output logic eng1_req_valid,
  input  logic eng1_req_ready,
  output logic [319:0] eng1_req_data,
  output logic [1:0] eng1_req_port,
  input  logic eng1_rsp_valid,
  output logic eng1_rsp_ready,
  input  logic [63:0] eng1_rsp_data,
  input  logic [1:0] eng1_rsp_port,
  input  logic [6:0] eng1_rsp_ctx,
  output logic eng1_rst_n,
  output logic eng2_req_valid,
  input  logic eng2_req_ready,
  output logic [319:0] eng2_req_data,
  output logic [1:0] eng2_req_port,
  input  logic eng2_rsp_valid,
  output logic eng2_rsp_ready,
  input  logic [63:0] eng2_rsp_data,
  input  logic [1:0] eng2_rsp_port,
  input  logic [6:0] eng2_rsp_ctx,
  output logic eng2_rst_n,
  output logic eng3_req_valid,
  input  logic eng3_req_ready,
  output logic [319:0] eng3_req_data,
  output logic [1:0] eng3_req_port,
  input  logic eng3_rsp_valid,
  output logic eng3_rsp_ready,
  input  logic [63:0] eng3_rsp_data,
  input  logic [1:0] eng3_rsp_port,
  input  logic [6:0] eng3_rsp_ctx,
  output logic eng3_rst_n
);

  import lle_pkg::*;

  // core clock and reset
  logic core_clk_muxed;
  logic rst_n;

  lle_clk_scanmux u_core_clk_mux (
    .clk(core_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_clk_muxed)
  );

  lle_rst_sync u_core_rst_sync (
    .clk(core_clk_muxed),
    .rst_async_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_n)
  );

  // partition boundary
  logic [PORTS-1:0] port_req_valid;
  logic [PORTS-1:0][REQ_BITS-1:0] port_req_data;
  logic [PORTS-1:0] port_req_credit;
  logic [PORTS-1:0][2:0] port_req_taken;
  logic [PORTS-1:0] port_rsp_valid;
  logic [PORTS-1:0][RSP_BITS-1:0] port_rsp_data;
  logic [PORTS-1:0][SEQ_BITS-1:0] port_rsp_seq;
  logic [PORTS-1:0][1:0] port_rsp_kind;
  logic [PORTS-1:0][4:0] port_rsp_freed;
  logic [PORTS-1:0] port_rsp_tx_ready;
  logic [PORTS-1:0][7:0] port_cfg_rx;
  logic [PORTS-1:0][15:0] port_cfg_tx;

  // the top's own scan chains are stitched in the netlist
  assign scan_out[127:96] = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [TOP_SCAN_CHAINS-1:0] top_scan_in;
  assign top_scan_in = scan_in[127:96];
  // verilator lint_on UNUSEDSIGNAL

  // Each partition takes the top's synchronized reset, so its core side, which synchronizes
  // it again, leaves reset no earlier than the top and never offers a request to a top
  // still in reset.
  lle_port u_port0 (
    .core_clk(core_clk_muxed),
    .core_rst_n(rst_n),
    .rx_clk_full(p0_rx_clk_full),
    .rx_clk_half(p0_rx_clk_half),
    .rx_half_rate(p0_rx_half_rate),
    .rx_rst_n(p0_rx_rst_n),
    .tx_clk_full(p0_tx_clk_full),
    .tx_clk_half(p0_tx_clk_half),
    .tx_half_rate(p0_tx_half_rate),
    .tx_rst_n(p0_tx_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:0]),
    .scan_out(scan_out[23:0]),
    .rx_lane0(p0_rx_lane0),
    .rx_lane1(p0_rx_lane1),
    .rx_lane2(p0_rx_lane2),
    .rx_lane3(p0_rx_lane3),
    .rx_lane4(p0_rx_lane4),
    .rx_lane5(p0_rx_lane5),
    .rx_lane6(p0_rx_lane6),
    .rx_lane7(p0_rx_lane7),
    .tx_lane0(p0_tx_lane0),
    .tx_lane1(p0_tx_lane1),
    .tx_lane2(p0_tx_lane2),
    .tx_lane3(p0_tx_lane3),
    .req_valid(port_req_valid[0]),
    .req_data(port_req_data[0]),
    .req_credit(port_req_credit[0]),
    .req_taken(port_req_taken[0]),
    .rsp_valid(port_rsp_valid[0]),
    .rsp_data(port_rsp_data[0]),
    .rsp_seq(port_rsp_seq[0]),
    .rsp_kind(port_rsp_kind[0]),
    .rsp_freed(port_rsp_freed[0]),
    .rsp_tx_ready(port_rsp_tx_ready[0]),
    .cfg_rx(port_cfg_rx[0]),
    .cfg_tx(port_cfg_tx[0])
  );

  lle_port u_port1 (
    .core_clk(core_clk_muxed),
    .core_rst_n(rst_n),
    .rx_clk_full(p1_rx_clk_full),
    .rx_clk_half(p1_rx_clk_half),
    .rx_half_rate(p1_rx_half_rate),
    .rx_rst_n(p1_rx_rst_n),
    .tx_clk_full(p1_tx_clk_full),
    .tx_clk_half(p1_tx_clk_half),
    .tx_half_rate(p1_tx_half_rate),
    .tx_rst_n(p1_tx_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[47:24]),
    .scan_out(scan_out[47:24]),
    .rx_lane0(p1_rx_lane0),
    .rx_lane1(p1_rx_lane1),
    .rx_lane2(p1_rx_lane2),
    .rx_lane3(p1_rx_lane3),
    .rx_lane4(p1_rx_lane4),
    .rx_lane5(p1_rx_lane5),
    .rx_lane6(p1_rx_lane6),
    .rx_lane7(p1_rx_lane7),
    .tx_lane0(p1_tx_lane0),
    .tx_lane1(p1_tx_lane1),
    .tx_lane2(p1_tx_lane2),
    .tx_lane3(p1_tx_lane3),
    .req_valid(port_req_valid[1]),
    .req_data(port_req_data[1]),
    .req_credit(port_req_credit[1]),
    .req_taken(port_req_taken[1]),
    .rsp_valid(port_rsp_valid[1]),
    .rsp_data(port_rsp_data[1]),
    .rsp_seq(port_rsp_seq[1]),
    .rsp_kind(port_rsp_kind[1]),
    .rsp_freed(port_rsp_freed[1]),
    .rsp_tx_ready(port_rsp_tx_ready[1]),
    .cfg_rx(port_cfg_rx[1]),
    .cfg_tx(port_cfg_tx[1])
  );

  lle_port u_port2 (
    .core_clk(core_clk_muxed),
    .core_rst_n(rst_n),
    .rx_clk_full(p2_rx_clk_full),
    .rx_clk_half(p2_rx_clk_half),
    .rx_half_rate(p2_rx_half_rate),
    .rx_rst_n(p2_rx_rst_n),
    .tx_clk_full(p2_tx_clk_full),
    .tx_clk_half(p2_tx_clk_half),
    .tx_half_rate(p2_tx_half_rate),
    .tx_rst_n(p2_tx_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[71:48]),
    .scan_out(scan_out[71:48]),
    .rx_lane0(p2_rx_lane0),
    .rx_lane1(p2_rx_lane1),
    .rx_lane2(p2_rx_lane2),
    .rx_lane3(p2_rx_lane3),
    .rx_lane4(p2_rx_lane4),
    .rx_lane5(p2_rx_lane5),
    .rx_lane6(p2_rx_lane6),
    .rx_lane7(p2_rx_lane7),
    .tx_lane0(p2_tx_lane0),
    .tx_lane1(p2_tx_lane1),
    .tx_lane2(p2_tx_lane2),
    .tx_lane3(p2_tx_lane3),
    .req_valid(port_req_valid[2]),
    .req_data(port_req_data[2]),
    .req_credit(port_req_credit[2]),
    .req_taken(port_req_taken[2]),
    .rsp_valid(port_rsp_valid[2]),
    .rsp_data(port_rsp_data[2]),
    .rsp_seq(port_rsp_seq[2]),
    .rsp_kind(port_rsp_kind[2]),
    .rsp_freed(port_rsp_freed[2]),
    .rsp_tx_ready(port_rsp_tx_ready[2]),
    .cfg_rx(port_cfg_rx[2]),
    .cfg_tx(port_cfg_tx[2])
  );

  lle_port u_port3 (
    .core_clk(core_clk_muxed),
    .core_rst_n(rst_n),
    .rx_clk_full(p3_rx_clk_full),
    .rx_clk_half(p3_rx_clk_half),
    .rx_half_rate(p3_rx_half_rate),
    .rx_rst_n(p3_rx_rst_n),
    .tx_clk_full(p3_tx_clk_full),
    .tx_clk_half(p3_tx_clk_half),
    .tx_half_rate(p3_tx_half_rate),
    .tx_rst_n(p3_tx_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[95:72]),
    .scan_out(scan_out[95:72]),
    .rx_lane0(p3_rx_lane0),
    .rx_lane1(p3_rx_lane1),
    .rx_lane2(p3_rx_lane2),
    .rx_lane3(p3_rx_lane3),
    .rx_lane4(p3_rx_lane4),
    .rx_lane5(p3_rx_lane5),
    .rx_lane6(p3_rx_lane6),
    .rx_lane7(p3_rx_lane7),
    .tx_lane0(p3_tx_lane0),
    .tx_lane1(p3_tx_lane1),
    .tx_lane2(p3_tx_lane2),
    .tx_lane3(p3_tx_lane3),
    .req_valid(port_req_valid[3]),
    .req_data(port_req_data[3]),
    .req_credit(port_req_credit[3]),
    .req_taken(port_req_taken[3]),
    .rsp_valid(port_rsp_valid[3]),
    .rsp_data(port_rsp_data[3]),
    .rsp_seq(port_rsp_seq[3]),
    .rsp_kind(port_rsp_kind[3]),
    .rsp_freed(port_rsp_freed[3]),
    .rsp_tx_ready(port_rsp_tx_ready[3]),
    .cfg_rx(port_cfg_rx[3]),
    .cfg_tx(port_cfg_tx[3])
  );

  // engine interfaces
  logic [ENGINES-1:0] eng_req_valid;
  logic [ENGINES-1:0] eng_req_ready;
  logic [ENGINES-1:0][REQ_BITS-1:0] eng_req_data;
  logic [ENGINES-1:0][1:0] eng_req_port;
  logic [ENGINES-1:0] eng_rsp_valid;
  logic [ENGINES-1:0] eng_rsp_ready;
  logic [ENGINES-1:0][RSP_BITS-1:0] eng_rsp_data;
  logic [ENGINES-1:0][1:0] eng_rsp_port;
  logic [ENGINES-1:0][CTX_BITS-1:0] eng_rsp_ctx;

  assign eng0_req_valid = eng_req_valid[0];
  assign eng_req_ready[0] = eng0_req_ready;
  assign eng0_req_data = eng_req_data[0];
  assign eng0_req_port = eng_req_port[0];
  assign eng_rsp_valid[0] = eng0_rsp_valid;
  assign eng0_rsp_ready = eng_rsp_ready[0];
  assign eng_rsp_data[0] = eng0_rsp_data;
  assign eng_rsp_port[0] = eng0_rsp_port;
  assign eng_rsp_ctx[0] = eng0_rsp_ctx;

  assign eng1_req_valid = eng_req_valid[1];
  assign eng_req_ready[1] = eng1_req_ready;
  assign eng1_req_data = eng_req_data[1];
  assign eng1_req_port = eng_req_port[1];
  assign eng_rsp_valid[1] = eng1_rsp_valid;
  assign eng1_rsp_ready = eng_rsp_ready[1];
  assign eng_rsp_data[1] = eng1_rsp_data;
  assign eng_rsp_port[1] = eng1_rsp_port;
  assign eng_rsp_ctx[1] = eng1_rsp_ctx;

  assign eng2_req_valid = eng_req_valid[2];
  assign eng_req_ready[2] = eng2_req_ready;
  assign eng2_req_data = eng_req_data[2];
  assign eng2_req_port = eng_req_port[2];
  assign eng_rsp_valid[2] = eng2_rsp_valid;
  assign eng2_rsp_ready = eng_rsp_ready[2];
  assign eng_rsp_data[2] = eng2_rsp_data;
  assign eng_rsp_port[2] = eng2_rsp_port;
  assign eng_rsp_ctx[2] = eng2_rsp_ctx;

  assign eng3_req_valid = eng_req_valid[3];
  assign eng_req_ready[3] = eng3_req_ready;
  assign eng3_req_data = eng_req_data[3];
  assign eng3_req_port = eng_req_port[3];
  assign eng_rsp_valid[3] = eng3_rsp_valid;
  assign eng3_rsp_ready = eng_rsp_ready[3];
  assign eng_rsp_data[3] = eng3_rsp_data;
  assign eng_rsp_port[3] = eng3_rsp_port;
  assign eng_rsp_ctx[3] = eng3_rsp_ctx;

  // engine resets
  // Each engine is held in reset with the core, because a result that an engine kept across
  // a core reset would be taken for the new request with the same context. The registers
  // leave reset at the same edge as engE_rsp_ready.
  logic [ENGINES-1:0] eng_rst_q;

  always_ff @(posedge core_clk_muxed) begin
    eng_rst_q <= {ENGINES{rst_n}};
  end

  assign eng0_rst_n = eng_rst_q[0];
  assign eng1_rst_n = eng_rst_q[1];
  assign eng2_rst_n = eng_rst_q[2];
  assign eng3_rst_n = eng_rst_q[3];

  // ingress
  logic [PORTS-1:0][REQ_BITS-1:0] head_data;
  logic [PORTS-1:0] search_valid;
  logic [PORTS-1:0] search_take;
  logic [PORTS-1:0] search_room_next;
  logic [PORTS-1:0] config_valid;
  logic [PORTS-1:0] config_take;
  logic [PORTS-1:0] config_room_next;
  logic [PORTS-1:0] replay_valid;
  logic [PORTS-1:0] replay_take;
  logic [PORTS-1:0] replay_room_next;
  logic [PORTS-1:0] release_valid;
  logic [PORTS-1:0][CTX_BITS-1:0] release_ctx;
  logic [PORTS-1:0][2**CTX_BITS-1:0] outstanding;
  logic [PORTS-1:0] ctx_drop;
  logic [PORTS-1:0] ctx_error;

  for (genvar p = 0; p < PORTS; p++) begin : g_ingress
    lle_ingress u_ingress (
      .clk(core_clk_muxed),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .req_valid(port_req_valid[p]),
      .req_data(port_req_data[p]),
      .req_credit(port_req_credit[p]),
      .head_data(head_data[p]),
      .search_valid(search_valid[p]),
      .search_take(search_take[p]),
      .search_room_next(search_room_next[p]),
      .config_valid(config_valid[p]),
      .config_take(config_take[p]),
      .config_room_next(config_room_next[p]),
      .replay_valid(replay_valid[p]),
      .replay_take(replay_take[p]),
      .replay_room_next(replay_room_next[p]),
      .release_valid(release_valid[p]),
      .release_ctx(release_ctx[p]),
      .outstanding(outstanding[p]),
      .ctx_drop(ctx_drop[p]),
      .ctx_error(ctx_error[p])
    );
  end

  // dispatch and engine queues
  logic [ENGINES-1:0] front_valid;
  logic [ENGINES-1:0][1:0] front_port;
  logic [ENGINES-1:0][REQ_BITS-1:0] front_data;
  logic [ENGINES-1:0][PORTS-1:0] freed;

  lle_dispatch u_dispatch (
    .clk(core_clk_muxed),
    .rst_n(rst_n),
    .search_valid(search_valid),
    .head_data(head_data),
    .search_take(search_take),
    .search_room_next(search_room_next),
    .front_valid(front_valid),
    .front_port(front_port),
    .front_data(front_data),
    .freed(freed)
  );

  lle_engine_queue u_queue0 (
    .clk(core_clk_muxed),
    .rst_n(rst_n),
    .front_valid_in(front_valid[0]),
    .front_port_in(front_port[0]),
    .front_data_in(front_data[0]),
    .req_valid(eng_req_valid[0]),
    .req_ready(eng_req_ready[0]),
    .req_data(eng_req_data[0]),
    .req_port(eng_req_port[0]),
    .freed(freed[0])
  );

  lle_engine_queue u_queue1 (
    .clk(core_clk_muxed),
    .rst_n(rst_n),
    .front_valid_in(front_valid[1]),
    .front_port_in(front_port[1]),
    .front_data_in(front_data[1]),
    .req_valid(eng_req_valid[1]),
    .req_ready(eng_req_ready[1]),
    .req_data(eng_req_data[1]),
    .req_port(eng_req_port[1]),
    .freed(freed[1])
  );

  lle_engine_queue u_queue2 (
    .clk(core_clk_muxed),
    .rst_n(rst_n),
    .front_valid_in(front_valid[2]),
    .front_port_in(front_port[2]),
    .front_data_in(front_data[2]),
    .req_valid(eng_req_valid[2]),
    .req_ready(eng_req_ready[2]),
    .req_data(eng_req_data[2]),
    .req_port(eng_req_port[2]),
    .freed(freed[2])
  );

  lle_engine_queue u_queue3 (
    .clk(core_clk_muxed),
    .rst_n(rst_n),
    .front_valid_in(front_valid[3]),
    .front_port_in(front_port[3]),
    .front_data_in(front_data[3]),
    .req_valid(eng_req_valid[3]),
    .req_ready(eng_req_ready[3]),
    .req_data(eng_req_data[3]),
    .req_port(eng_req_port[3]),
    .freed(freed[3])
  );

  // queue credits
  // A port's request leaves the top's buffers at its engine transfer, as it enters the
  // configuration slot, or as the context check drops it. The partition counts these.
  for (genvar p = 0; p < PORTS; p++) begin : g_taken
    logic [2:0] count;

    always_comb begin
      count = 3'(config_take[p]) + 3'(ctx_drop[p]);
      for (int e = 0; e < ENGINES; e++) begin
        count += 3'(eng_req_valid[e] && eng_req_ready[e] && eng_req_port[e] == 2'(p));
      end
    end

    always_ff @(posedge core_clk_muxed) begin
      port_req_taken[p] <= count;
    end
  end

  // results
  logic [PORTS-1:0][ENGINES-1:0] hold_valid;
  logic [PORTS-1:0][ENGINES-1:0][RSP_BITS-1:0] hold_data;
  logic [PORTS-1:0][ENGINES-1:0][CTX_BITS-1:0] hold_ctx;
  logic [PORTS-1:0][ENGINES-1:0] hold_take;

  lle_result_route u_result_route (
    .clk(core_clk_muxed),
    .rst_n(rst_n),
    .rsp_valid(eng_rsp_valid),
    .rsp_ready(eng_rsp_ready),
    .rsp_data(eng_rsp_data),
    .rsp_port(eng_rsp_port),
    .rsp_ctx(eng_rsp_ctx),
    .hold_valid(hold_valid),
    .hold_data(hold_data),
    .hold_ctx(hold_ctx),
    .hold_take(hold_take)
  );

  // configuration
  logic [PORTS-1:0] completion_valid;
  logic [PORTS-1:0][CTX_BITS-1:0] completion_ctx;
  logic [PORTS-1:0][RSP_BITS-1:0] completion_data;
  logic [PORTS-1:0] completion_take;
  logic [PORTS-1:0] result_error;
  logic [PORTS-1:0] replay_error;

  lle_cfg u_cfg (
    .clk(core_clk_muxed),
    .rst_n(rst_n),
    .request_valid(config_valid),
    .request_data(head_data),
    .request_take(config_take),
    .request_room_next(config_room_next),
    .completion_valid(completion_valid),
    .completion_ctx(completion_ctx),
    .completion_data(completion_data),
    .completion_take(completion_take),
    .ctx_error(ctx_error),
    .result_error(result_error),
    .replay_error(replay_error),
    .cfg_rx(port_cfg_rx),
    .cfg_tx(port_cfg_tx)
  );

  // merge, reorder and replay
  logic [PORTS-1:0] write_valid;
  logic [PORTS-1:0][CTX_BITS-1:0] write_ctx;
  logic [PORTS-1:0][RSP_BITS-1:0] write_data;
  logic [PORTS-1:0] released;
  logic [PORTS-1:0][SEQ_BITS-1:0] released_seq;
  logic [PORTS-1:0][RSP_BITS-1:0] released_data;
  logic [PORTS-1:0][SEQ_BITS-1:0] next_seq;
  logic [PORTS-1:0] free_ok;
  logic [PORTS-1:0] tx_ready;
  logic [PORTS-1:0] release_hold;
  logic [PORTS-1:0] replay_send;

  for (genvar p = 0; p < PORTS; p++) begin : g_merge
    lle_result_merge u_merge (
      .clk(core_clk_muxed),
      .rst_n(rst_n),
      .route_valid(hold_valid[p]),
      .route_data(hold_data[p]),
      .route_ctx(hold_ctx[p]),
      .route_take(hold_take[p]),
      .completion_valid(completion_valid[p]),
      .completion_ctx(completion_ctx[p]),
      .completion_data(completion_data[p]),
      .completion_take(completion_take[p]),
      .write_valid(write_valid[p]),
      .write_ctx(write_ctx[p]),
      .write_data(write_data[p])
    );
  end

  lle_rob u_rob0 (
    .clk(core_clk_muxed),
    .rst_n(rst_n),
    .write_valid(write_valid[0]),
    .write_ctx(write_ctx[0]),
    .write_data(write_data[0]),
    .outstanding(outstanding[0]),
    .rsp_freed(port_rsp_freed[0]),
    .rsp_tx_ready(port_rsp_tx_ready[0]),
    .hold(release_hold[0]),
    .replay_send(replay_send[0]),
    .release_valid(release_valid[0]),
    .release_ctx(release_ctx[0]),
    .result_error(result_error[0]),
    .free_ok(free_ok[0]),
    .tx_ready(tx_ready[0]),
    .next_seq(next_seq[0]),
    .released(released[0]),
    .released_seq(released_seq[0]),
    .released_data(released_data[0])
  );

  lle_replay u_replay0 (
    .clk(core_clk_muxed),
    .rst_n(rst_n),
    .request_valid(replay_valid[0]),
    .request_seq(head_data[0][23:16]),
    .request_take(replay_take[0]),
    .request_room_next(replay_room_next[0]),
    .released(released[0]),
    .released_seq(released_seq[0]),
    .released_data(released_data[0]),
    .next_seq(next_seq[0]),
    .free_ok(free_ok[0]),
    .tx_ready(tx_ready[0]),
    .hold(release_hold[0]),
    .send(replay_send[0]),
    .replay_error(replay_error[0]),
    .rsp_valid(port_rsp_valid[0]),
    .rsp_data(port_rsp_data[0]),
    .rsp_seq(port_rsp_seq[0]),
    .rsp_kind(port_rsp_kind[0])
  );

  lle_rob u_rob1 (
    .clk(core_clk_muxed),
    .rst_n(rst_n),
    .write_valid(write_valid[1]),
    .write_ctx(write_ctx[1]),
    .write_data(write_data[1]),
    .outstanding(outstanding[1]),
    .rsp_freed(port_rsp_freed[1]),
    .rsp_tx_ready(port_rsp_tx_ready[1]),
    .hold(release_hold[1]),
    .replay_send(replay_send[1]),
    .release_valid(release_valid[1]),
    .release_ctx(release_ctx[1]),
    .result_error(result_error[1]),
    .free_ok(free_ok[1]),
    .tx_ready(tx_ready[1]),
    .next_seq(next_seq[1]),
    .released(released[1]),
    .released_seq(released_seq[1]),
    .released_data(released_data[1])
  );

  lle_replay u_replay1 (
    .clk(core_clk_muxed),
    .rst_n(rst_n),
    .request_valid(replay_valid[1]),
    .request_seq(head_data[1][23:16]),
    .request_take(replay_take[1]),
    .request_room_next(replay_room_next[1]),
    .released(released[1]),
    .released_seq(released_seq[1]),
    .released_data(released_data[1]),
    .next_seq(next_seq[1]),
    .free_ok(free_ok[1]),
    .tx_ready(tx_ready[1]),
    .hold(release_hold[1]),
    .send(replay_send[1]),
    .replay_error(replay_error[1]),
    .rsp_valid(port_rsp_valid[1]),
    .rsp_data(port_rsp_data[1]),
    .rsp_seq(port_rsp_seq[1]),
    .rsp_kind(port_rsp_kind[1])
  );

  lle_rob u_rob2 (
    .clk(core_clk_muxed),
    .rst_n(rst_n),
    .write_valid(write_valid[2]),
    .write_ctx(write_ctx[2]),
    .write_data(write_data[2]),
    .outstanding(outstanding[2]),
    .rsp_freed(port_rsp_freed[2]),
    .rsp_tx_ready(port_rsp_tx_ready[2]),
    .hold(release_hold[2]),
    .replay_send(replay_send[2]),
    .release_valid(release_valid[2]),
    .release_ctx(release_ctx[2]),
    .result_error(result_error[2]),
    .free_ok(free_ok[2]),
    .tx_ready(tx_ready[2]),
    .next_seq(next_seq[2]),
    .released(released[2]),
    .released_seq(released_seq[2]),
    .released_data(released_data[2])
  );

  lle_replay u_replay2 (
    .clk(core_clk_muxed),
    .rst_n(rst_n),
    .request_valid(replay_valid[2]),
    .request_seq(head_data[2][23:16]),
    .request_take(replay_take[2]),
    .request_room_next(replay_room_next[2]),
    .released(released[2]),
    .released_seq(released_seq[2]),
    .released_data(released_data[2]),
    .next_seq(next_seq[2]),
    .free_ok(free_ok[2]),
    .tx_ready(tx_ready[2]),
    .hold(release_hold[2]),
    .send(replay_send[2]),
    .replay_error(replay_error[2]),
    .rsp_valid(port_rsp_valid[2]),
    .rsp_data(port_rsp_data[2]),
    .rsp_seq(port_rsp_seq[2]),
    .rsp_kind(port_rsp_kind[2])
  );

  lle_rob u_rob3 (
    .clk(core_clk_muxed),
    .rst_n(rst_n),
    .write_valid(write_valid[3]),
    .write_ctx(write_ctx[3]),
    .write_data(write_data[3]),
    .outstanding(outstanding[3]),
    .rsp_freed(port_rsp_freed[3]),
    .rsp_tx_ready(port_rsp_tx_ready[3]),
    .hold(release_hold[3]),
    .replay_send(replay_send[3]),
    .release_valid(release_valid[3]),
    .release_ctx(release_ctx[3]),
    .result_error(result_error[3]),
    .free_ok(free_ok[3]),
    .tx_ready(tx_ready[3]),
    .next_seq(next_seq[3]),
    .released(released[3]),
    .released_seq(released_seq[3]),
    .released_data(released_data[3])
  );

  lle_replay u_replay3 (
    .clk(core_clk_muxed),
    .rst_n(rst_n),
    .request_valid(replay_valid[3]),
    .request_seq(head_data[3][23:16]),
    .request_take(replay_take[3]),
    .request_room_next(replay_room_next[3]),
    .released(released[3]),
    .released_seq(released_seq[3]),
    .released_data(released_data[3]),
    .next_seq(next_seq[3]),
    .free_ok(free_ok[3]),
    .tx_ready(tx_ready[3]),
    .hold(release_hold[3]),
    .send(replay_send[3]),
    .replay_error(replay_error[3]),
    .rsp_valid(port_rsp_valid[3]),
    .rsp_data(port_rsp_data[3]),
    .rsp_seq(port_rsp_seq[3]),
    .rsp_kind(port_rsp_kind[3])
  );

endmodule
