package lle_pkg;

  // lane words
  localparam logic [31:0] IDLE_WORD = 32'h0707_0707;
  localparam logic [31:0] ALIGN_WORD = 32'h7E5A_A5E7;
  localparam logic [7:0] SOB_BYTE = 8'hFB;
  localparam logic [7:0] EOB_BYTE = 8'hFD;

  // burst CRC-24
  localparam logic [23:0] CRC_POLY = 24'h328B63;
  localparam logic [23:0] CRC_INIT = 24'hFFFFFF;

  // request header types
  localparam logic [3:0] TYPE_NONE = 4'd0;
  localparam logic [3:0] TYPE_SEARCH = 4'd1;
  localparam logic [3:0] TYPE_CFG_WRITE = 4'd2;
  localparam logic [3:0] TYPE_CFG_READ = 4'd3;
  localparam logic [3:0] TYPE_REPLAY = 4'd4;

  // sizes
  localparam int RX_LANES = 8;
  localparam int TX_LANES = 4;
  localparam int REQ_WORDS = 10;
  localparam int REQ_BITS = 320;
  localparam int MAX_BURST_BEATS = 8;
  localparam int RSP_BITS = 64;
  localparam int SEQ_BITS = 8;
  localparam int CTX_BITS = 7;
  localparam int PORTS = 4;
  localparam int ENGINES = 4;
  localparam int REQ_CREDITS = 4;
  localparam int HOST_CREDITS = 128;
  localparam int RSP_FIFO_DEPTH = 16;
  localparam int PORT_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS = 32;

  // result entry kinds
  localparam logic [1:0] KIND_RELEASED = 2'd0;
  localparam logic [1:0] KIND_REPLAYED = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  // configuration registers
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0004;
  localparam logic [15:0] ADDR_PORT_BASE = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h4C4C_4501;
  localparam logic [31:0] RX_CFG_RESET = 32'h0000_0001;
  localparam logic [31:0] TX_CFG_RESET = 32'h0000_4010;

endpackage
