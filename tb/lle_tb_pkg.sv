package lle_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // link words
  localparam logic [31:0] IDLE_WORD = 32'h0707_0707;
  localparam logic [31:0] ALIGN_WORD = 32'h7E5A_A5E7;
  localparam logic [7:0] START_BYTE = 8'hFB;
  localparam logic [7:0] END_BYTE = 8'hFD;
  localparam logic [23:0] CRC_POLY = 24'h32_8B63;
  localparam logic [23:0] CRC_INIT = 24'hFF_FFFF;

  // request types
  localparam logic [3:0] TYPE_PAD = 4'd0;
  localparam logic [3:0] TYPE_SEARCH = 4'd1;
  localparam logic [3:0] TYPE_WRITE = 4'd2;
  localparam logic [3:0] TYPE_READ = 4'd3;
  localparam logic [3:0] TYPE_REPLAY = 4'd4;

  // registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SCRATCH = 16'h0004;
  localparam logic [31:0] ID_VALUE = 32'h4C4C_4501;
  localparam logic [31:0] RX_CFG_DEFAULT = 32'h0000_0001;
  localparam logic [31:0] TX_CFG_DEFAULT = 32'h0000_4010;

  localparam int PORTS = 4;
  localparam int ENGINES = 4;
  localparam int HOST_CREDITS = 128;
  localparam int QUEUE_CREDITS = 40;
  localparam int REPLAY_WINDOW = 128;
  localparam int DESKEW_DEPTH = 3;

  function automatic logic [15:0] reg_rx_cfg(int port);
    return 16'h0100 + 16'(16 * port);
  endfunction

  function automatic logic [15:0] reg_tx_cfg(int port);
    return 16'h0104 + 16'(16 * port);
  endfunction

  function automatic logic [15:0] reg_ctx_err(int port);
    return 16'h0108 + 16'(16 * port);
  endfunction

  function automatic logic [15:0] reg_rsp_err(int port);
    return 16'h010C + 16'(16 * port);
  endfunction

  // bit-serial crc-24, most significant bit of the beat first
  function automatic logic [23:0] crc_beat(logic [23:0] crc, logic [255:0] beat, int bits);
    for (int i = bits - 1; i >= 0; i--) begin
      logic feedback;
      feedback = crc[23] ^ beat[i];
      crc = {crc[22:0], 1'b0};
      if (feedback) crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  // engine result as a function of the request and its port
  function automatic logic [63:0] result_hash(logic [1:0] port, logic [319:0] request);
    logic [63:0] h;
    h = 64'hCBF2_9CE4_8422_2325 ^ {62'd0, port};
    for (int w = 0; w < 10; w++) begin
      h = h ^ {32'd0, request[32*w +: 32]};
      h = h * 64'h0000_0100_0000_01B3;
      h = h ^ (h >> 29);
    end
    return h;
  endfunction

  function automatic logic [63:0] completion(logic [3:0] kind, logic [15:0] address, logic [31:0] data);
    return {8'hC0, 4'h0, kind, address, data};
  endfunction

  function automatic logic [31:0] header(logic [3:0] kind, int length, logic [7:0] seq, logic [15:0] tag);
    return {kind, 4'(length), seq, tag};
  endfunction

  // failure reporting
  int unsigned failures = 0;
  realtime core_period_ns = 0.888889;
  longint core_cycle = 0;
  longint run_seed = 1;
  bit show_bursts = 0;
  int host_credits = HOST_CREDITS;

  // core cycle of the latest configuration request that the host sent
  longint config_sent_cycle = -1000;
  int queue_credits = QUEUE_CREDITS;

  function automatic void fail(string message);
    failures++;
    $display("[%0t] BENCH FAIL %s", $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  typedef struct {
    logic [319:0] entry;
    int length;
  } item_t;

  typedef struct {
    logic [3:0] kind;
    logic [15:0] address;
    logic [31:0] data;
    int length;
  } config_op_t;

  typedef enum int {
    CORRUPT_NONE,
    CORRUPT_CRC,
    CORRUPT_END_BYTE,
    CORRUPT_END_EARLY,
    CORRUPT_RESERVED_TYPE,
    CORRUPT_SHORT_LENGTH,
    CORRUPT_LONG_LENGTH,
    CORRUPT_OVERRUN,
    CORRUPT_PARTIAL_ALIGN,
    CORRUPT_KEY_FIRST,
    CORRUPT_KEY_LAST,
    CORRUPT_CRC_WORD,
    CORRUPT_LONG_START,
    CORRUPT_LONG_INSIDE
  } corrupt_t;

  typedef struct {
    logic [7:0] start;
    bit expect_error;
  } replay_req_t;

  `include "lle_rng.svh"
  `include "lle_reg_model.svh"

  lle_reg_model registers;

  `include "lle_ref_model.svh"
  `include "lle_port_ctl.svh"
  `include "lle_engine_ctl.svh"

  lle_ref_model model[PORTS];
  lle_port_ctl host[PORTS];
  lle_engine_ctl engine[ENGINES];

  // results held back at the engines, by port and context, and those of requests from
  // before the last core reset
  bit hold_result[PORTS][128];
  bit hold_stale[PORTS][128];

  // core resets so far, whether one is asserted, and the last core cycle in reset
  int epoch = 0;
  bit core_reset_on = 1;
  longint core_reset_end = 0;

endpackage
