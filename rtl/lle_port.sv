module lle_port #(
  parameter int DESKEW_DEPTH = 3
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic rx_clk_full,
  input  logic rx_clk_half,
  input  logic rx_half_rate,
  input  logic rx_rst_n,
  input  logic tx_clk_full,
  input  logic tx_clk_half,
  input  logic tx_half_rate,
  input  logic tx_rst_n,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,
  input  logic [31:0] rx_lane0,
  input  logic [31:0] rx_lane1,
  input  logic [31:0] rx_lane2,
  input  logic [31:0] rx_lane3,
  input  logic [31:0] rx_lane4,
  input  logic [31:0] rx_lane5,
  input  logic [31:0] rx_lane6,
  input  logic [31:0] rx_lane7,
  output logic [31:0] tx_lane0,
  output logic [31:0] tx_lane1,
  output logic [31:0] tx_lane2,
  output logic [31:0] tx_lane3,
  output logic req_valid,
  output logic [319:0] req_data,
  input  logic req_credit,
  input  logic [2:0] req_taken,
  input  logic rsp_valid,
  input  logic [63:0] rsp_data,
  input  logic [7:0] rsp_seq,
  input  logic [1:0] rsp_kind,
  output logic [4:0] rsp_freed,
  output logic rsp_tx_ready,
  input  logic [7:0] cfg_rx,
  input  logic [15:0] cfg_tx
);

  import lle_pkg::*;

  // clocks
  logic rx_clk;
  logic tx_clk;
  logic rx_half_en;
  logic tx_half_en;

  lle_clkmux u_rx_clkmux (
    .clk_full(rx_clk_full),
    .clk_half(rx_clk_half),
    .scan_clk(scan_clk),
    .rst_n(rx_rst_n),
    .half_rate(rx_half_rate),
    .scan_mode(scan_mode),
    .clk_out(rx_clk),
    .half_en(rx_half_en)
  );

  lle_clkmux u_tx_clkmux (
    .clk_full(tx_clk_full),
    .clk_half(tx_clk_half),
    .scan_clk(scan_clk),
    .rst_n(tx_rst_n),
    .half_rate(tx_half_rate),
    .scan_mode(scan_mode),
    .clk_out(tx_clk),
    .half_en(tx_half_en)
  );

  // resets
  // each fifo side and the logic feeding it take both domains' resets
  logic rx_rst_sync_n;
  logic rx_core_rst_sync_n;
  logic core_rst_sync_n;
  logic core_rx_rst_sync_n;
  logic core_tx_rst_sync_n;
  logic tx_rst_sync_n;
  logic tx_core_rst_sync_n;
  logic core_tx_cfg_rst_sync_n;
  logic rx_core_rst_n;
  logic tx_core_rst_n;

  assign rx_core_rst_n = rx_rst_n & core_rst_n;
  assign tx_core_rst_n = tx_rst_n & core_rst_n;

  lle_rst_sync u_rx_rst_sync (
    .clk(rx_clk),
    .rst_async_n(rx_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rx_rst_sync_n)
  );

  lle_rst_sync u_rx_core_rst_sync (
    .clk(rx_clk),
    .rst_async_n(rx_core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rx_core_rst_sync_n)
  );

  lle_rst_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_async_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  lle_rst_sync u_core_rx_rst_sync (
    .clk(core_clk),
    .rst_async_n(rx_core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_rx_rst_sync_n)
  );

  lle_rst_sync u_core_tx_rst_sync (
    .clk(core_clk),
    .rst_async_n(tx_core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_tx_rst_sync_n)
  );

  lle_rst_sync u_tx_rst_sync (
    .clk(tx_clk),
    .rst_async_n(tx_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(tx_rst_sync_n)
  );

  lle_rst_sync u_tx_core_rst_sync (
    .clk(tx_clk),
    .rst_async_n(tx_core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(tx_core_rst_sync_n)
  );

  lle_rst_sync u_core_tx_cfg_rst_sync (
    .clk(core_clk),
    .rst_async_n(tx_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_tx_cfg_rst_sync_n)
  );

  logic rx_rst;
  logic rx_core_rst;
  logic core_rst;
  logic core_rx_rst;
  logic core_tx_rst;
  logic tx_rst;
  logic tx_core_rst;
  logic core_tx_cfg_rst;

  assign rx_rst = !rx_rst_sync_n;
  assign rx_core_rst = !rx_core_rst_sync_n;
  assign core_rst = !core_rst_sync_n;
  assign core_rx_rst = !core_rx_rst_sync_n;
  assign core_tx_rst = !core_tx_rst_sync_n;
  assign tx_rst = !tx_rst_sync_n;
  assign tx_core_rst = !tx_core_rst_sync_n;
  assign core_tx_cfg_rst = !core_tx_cfg_rst_sync_n;

  // transmit configuration
  // The core side freezes TX_CFG once it sees the transmit reset released, and the packer
  // stays in reset until it has loaded the frozen copy. A copy taken from cfg_tx itself
  // at the release could mix old and new bits of a write that lands at that moment. The
  // hold takes the transmit reset alone, so a core reset never moves it under a load.
  logic [4:0] tx_burst_max_q;
  logic [7:0] tx_align_interval_q;
  logic tx_cfg_frozen_q;
  logic tx_cfg_frozen_tx;
  logic tx_cfg_loaded_q;
  logic tx_pack_rst;

  always_ff @(posedge core_clk) begin
    if (core_tx_cfg_rst) begin
      tx_burst_max_q <= cfg_tx[4:0];
      tx_align_interval_q <= cfg_tx[15:8];
      tx_cfg_frozen_q <= 1'b0;
    end else begin
      tx_cfg_frozen_q <= 1'b1;
    end
  end

  lle_sync u_tx_cfg_sync (
    .clk(tx_clk),
    .rst(tx_rst),
    .d(tx_cfg_frozen_q),
    .q(tx_cfg_frozen_tx)
  );

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      tx_cfg_loaded_q <= 1'b0;
    end else if (tx_cfg_frozen_tx) begin
      tx_cfg_loaded_q <= 1'b1;
    end
  end

  assign tx_pack_rst = tx_rst || !tx_cfg_loaded_q;

  // the port clocks stop in reset, so a port side clears only on its first edges after
  // release; the core side waits for that release to avoid reading stale port pointers
  logic rx_ready_core;
  logic tx_ready_core;
  logic tx_loaded_core;
  logic core_tx_loaded_rst;
  logic core_rx_fifo_rst;
  logic core_tx_fifo_rst;

  lle_sync u_rx_ready_sync (
    .clk(core_clk),
    .rst(core_rx_rst),
    .d(rx_core_rst_sync_n),
    .q(rx_ready_core)
  );

  lle_sync u_tx_ready_sync (
    .clk(core_clk),
    .rst(core_tx_rst),
    .d(tx_core_rst_sync_n),
    .q(tx_ready_core)
  );

  // The loaded flag holds its old value while the transmit clock is stopped, so it is
  // taken only once the transmit side is seen out of reset, after its first edge cleared it.
  assign core_tx_loaded_rst = core_tx_rst || !tx_ready_core;

  lle_sync u_tx_loaded_sync (
    .clk(core_clk),
    .rst(core_tx_loaded_rst),
    .d(tx_cfg_loaded_q),
    .q(tx_loaded_core)
  );

  assign core_rx_fifo_rst = core_rx_rst || !rx_ready_core;
  assign core_tx_fifo_rst = core_tx_loaded_rst || !tx_loaded_core;

  // receive configuration, loaded while the receive side is in reset
  logic crc_check_q;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      crc_check_q <= cfg_rx[0];
    end
  end

  // receive pipeline
  logic [RX_LANES*32-1:0] beat_data;
  logic [RX_LANES-1:0] beat_align;
  logic beat_locked;
  logic crc_first;
  logic crc_take;
  logic [23:0] crc_remainder;
  logic unpack_valid;
  logic [REQ_BITS-1:0] unpack_data;
  logic burst_end;
  logic burst_good;

  lle_rx_deskew #(.DEPTH(DESKEW_DEPTH)) u_rx_deskew (
    .clk(rx_clk),
    .rst(rx_rst),
    .lanes({rx_lane7, rx_lane6, rx_lane5, rx_lane4, rx_lane3, rx_lane2, rx_lane1, rx_lane0}),
    .beat_data(beat_data),
    .beat_align(beat_align),
    .beat_locked(beat_locked)
  );

  lle_rx_crc u_rx_crc (
    .clk(rx_clk),
    .rst(rx_core_rst),
    .first(crc_first),
    .take(crc_take),
    .data(beat_data),
    .remainder(crc_remainder)
  );

  lle_rx_unpack u_rx_unpack (
    .clk(rx_clk),
    .rst(rx_core_rst),
    .crc_check(crc_check_q),
    .beat_data(beat_data),
    .beat_align(beat_align),
    .beat_locked(beat_locked),
    .crc_first(crc_first),
    .crc_take(crc_take),
    .crc_remainder(crc_remainder),
    .req_valid(unpack_valid),
    .req_data(unpack_data),
    .burst_end(burst_end),
    .burst_good(burst_good)
  );

  // request crossing
  logic fifo_valid;
  logic [REQ_BITS-1:0] fifo_data;
  logic fifo_pop;
  logic [SEQ_BITS-1:0] next_seq;

  lle_req_cdc u_req_cdc (
    .wr_clk(rx_clk),
    .wr_rst(rx_core_rst),
    .wr_valid(unpack_valid),
    .wr_data(unpack_data),
    .end_valid(burst_end),
    .end_good(burst_good),
    .rd_clk(core_clk),
    .rd_rst(core_rx_fifo_rst),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .rd_pop(fifo_pop)
  );

  lle_req_out u_req_out (
    .clk(core_clk),
    .rst(core_rst),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_pop(fifo_pop),
    .req_credit(req_credit),
    .req_valid(req_valid),
    .req_data(req_data),
    .next_seq(next_seq)
  );

  // result boundary
  logic rsp_valid_q;
  logic [RSP_BITS-1:0] rsp_data_q;
  logic [SEQ_BITS-1:0] rsp_seq_q;
  logic [1:0] rsp_kind_q;
  logic released_inc;

  always_ff @(posedge core_clk) begin
    rsp_valid_q <= rsp_valid;
    rsp_data_q <= rsp_data;
    rsp_seq_q <= rsp_seq;
    rsp_kind_q <= rsp_kind;
  end

  // a released result counts even when a transmit reset drops it from the fifo
  assign released_inc = rsp_valid_q && rsp_kind_q == KIND_RELEASED;

  // result crossing
  logic [4:0] freed;
  logic [4:0] rd_avail;
  logic [RSP_FIFO_DEPTH-1:0] rd_brk;
  logic [RSP_BITS-1:0] rd_data0;
  logic [SEQ_BITS-1:0] rd_seq0;
  logic [1:0] rd_kind0;
  logic [RSP_BITS-1:0] rd_data1;
  logic [SEQ_BITS-1:0] rd_seq1;
  logic [1:0] rd_kind1;
  logic [1:0] rd_pop;

  lle_rsp_cdc #(.DEPTH(RSP_FIFO_DEPTH)) u_rsp_cdc (
    .core_clk(core_clk),
    .core_rst(core_tx_fifo_rst),
    .wr_valid(rsp_valid_q),
    .wr_data(rsp_data_q),
    .wr_seq(rsp_seq_q),
    .wr_kind(rsp_kind_q),
    .freed(freed),
    .tx_clk(tx_clk),
    .tx_rst(tx_core_rst),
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

  logic [4:0] rsp_freed_q;
  logic rsp_tx_ready_q;

  always_ff @(posedge core_clk) begin
    if (core_tx_fifo_rst) begin
      rsp_freed_q <= '0;
      rsp_tx_ready_q <= 1'b0;
    end else begin
      rsp_freed_q <= freed;
      rsp_tx_ready_q <= 1'b1;
    end
  end

  assign rsp_freed = rsp_freed_q;
  assign rsp_tx_ready = rsp_tx_ready_q;

  // taken requests from the top
  logic [2:0] req_taken_q;

  always_ff @(posedge core_clk) begin
    req_taken_q <= req_taken;
  end

  // credit word crossing
  // the released count, next sequence number and taken count survive a transmit reset
  logic [15:0] tx_released;
  logic [SEQ_BITS-1:0] tx_next_seq;
  logic [SEQ_BITS-1:0] tx_taken;

  lle_credit_cdc u_credit_cdc (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .released_inc(released_inc),
    .next_seq(next_seq),
    .taken_add(req_taken_q),
    .tx_clk(tx_clk),
    .tx_rst(tx_core_rst),
    .tx_released(tx_released),
    .tx_next_seq(tx_next_seq),
    .tx_taken(tx_taken)
  );

  // status into the transmit clock
  // the lock flag holds its last value while the receive clock is stopped in reset
  logic core_ready_tx;
  logic rx_up_tx;
  logic rx_locked_tx;
  logic rx_aligned_tx;

  // The core side counts as ready from the release of its reset synchronizer, whose output
  // falls at once with core_rst_n. The copy is held clear while the transmit side's own view
  // of the core reset is asserted, so it never shows a ready from before a core reset, even
  // one shorter than a core cycle at this partition's pin.
  lle_sync u_core_ready_sync (
    .clk(tx_clk),
    .rst(tx_core_rst),
    .d(core_rst_sync_n),
    .q(core_ready_tx)
  );

  lle_sync #(.WIDTH(2)) u_rx_status_sync (
    .clk(tx_clk),
    .rst(tx_rst),
    .d({rx_rst_sync_n, beat_locked}),
    .q({rx_up_tx, rx_locked_tx})
  );

  assign rx_aligned_tx = rx_up_tx && rx_locked_tx;

  // The packer takes the core side as not ready from the transmit edge after core_rst_n
  // falls, through the transmit side's own reset of the core-side logic, which asserts
  // without delay; the synchronized flag alone would show the reset two or three edges
  // late, after the result FIFO reader and the credit crossing had been cleared.
  logic core_ready_pack;

  assign core_ready_pack = core_ready_tx && !tx_core_rst;

  // transmit
  lle_tx_pack u_tx_pack (
    .tx_clk(tx_clk),
    .tx_rst(tx_pack_rst),
    .cfg_tx({tx_align_interval_q, 3'b000, tx_burst_max_q}),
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
    .rx_aligned(rx_aligned_tx),
    .core_ready(core_ready_pack),
    .half_rate(tx_half_en),
    .tx_lane0(tx_lane0),
    .tx_lane1(tx_lane1),
    .tx_lane2(tx_lane2),
    .tx_lane3(tx_lane3)
  );

  // scan chains are stitched after placement
  logic unused_inputs;

  assign scan_out = '0;
  assign unused_inputs = ^{scan_en, scan_in, cfg_rx[7:1], cfg_tx[7:5], rx_half_en};

endmodule
