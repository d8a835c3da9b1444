// Shared sizes, field positions and codes of the encoder
package fec_pkg;

  // sizing
  localparam int ENGINES = 6;
  localparam int ROW_UNITS = 4;
  localparam int LANES = 16;
  localparam int WINDOW = 16;

  // engine memory
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 256;
  localparam int BANK_ADDR_BITS = 8;
  localparam int WORD_BITS = 128;
  localparam int MAX_ROWS = 320;
  localparam int ROW_BITS = 9;
  localparam int SCHED_BASE = 80;
  localparam int SCHED_WORDS = 1408;
  localparam int MAX_OPS = 5632;
  localparam int OP_COUNT_BITS = 13;

  // stream widths
  localparam int STREAM_BITS = 256;
  localparam int PORT_BITS = 128;

  // scan
  localparam int ENGINE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = ENGINES * ENGINE_CHAINS + TOP_CHAINS;

  // row-operation timing
  localparam int WRITEBACK_BOUND = 7;
  localparam int LAST_WRITE = 7;
  localparam int ISSUE_INTERVAL = 4;

  // GF(256) field polynomial x^8+x^4+x^3+x^2+1
  localparam logic [8:0] GF_POLY = 9'h11d;

  // operation word
  typedef enum logic [2:0] {
    OP_END = 3'd0,
    OP_XOR = 3'd1,
    OP_SCALE = 3'd2,
    OP_SCALE_ADD = 3'd3,
    OP_EMIT = 3'd4
  } opcode_t;

  localparam int OP_CODE_HI = 31;
  localparam int OP_CODE_LO = 29;
  localparam int OP_SRC_HI = 28;
  localparam int OP_SRC_LO = 20;
  localparam int OP_DST_HI = 19;
  localparam int OP_DST_LO = 11;
  localparam int OP_COEF_HI = 10;
  localparam int OP_COEF_LO = 3;

  // packet header fields, the same in a 256-bit beat and a 128-bit engine word
  localparam int HDR_TYPE_HI = 3;
  localparam int HDR_TYPE_LO = 0;
  localparam int HDR_STATUS_HI = 7;
  localparam int HDR_STATUS_LO = 4;
  localparam int HDR_ENGINE_HI = 10;
  localparam int HDR_ENGINE_LO = 8;
  localparam int HDR_KPRIME_HI = 31;
  localparam int HDR_KPRIME_LO = 16;
  localparam int HDR_COUNT_HI = 47;
  localparam int HDR_COUNT_LO = 32;
  localparam int HDR_ROWS_HI = 56;
  localparam int HDR_ROWS_LO = 48;
  localparam int HDR_MASK_HI = 69;
  localparam int HDR_MASK_LO = 64;
  localparam int HDR_TAG_HI = 95;
  localparam int HDR_TAG_LO = 80;

  localparam logic [3:0] PKT_LOAD = 4'd1;
  localparam logic [3:0] PKT_BLOCK = 4'd2;
  localparam logic [3:0] PKT_RESULT = 4'd3;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_NO_SCHEDULE = 4'd1;
  localparam logic [3:0] STATUS_ENGINE_ERROR = 4'd2;

  localparam logic [2:0] DISPATCHER_SOURCE = 3'd7;

  // power sequencer
  localparam int ENGINE_RESET_CYCLES = 16;
  localparam int ROUND_TRIP_CYCLES = 32;

endpackage
