// Register map, packet builders and GF(256) arithmetic of the testbench
package fec_tb_pkg;

  import fec_pkg::*;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_OUTSTANDING = 12'h010;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h014;
  localparam logic [11:0] REG_ERROR_TAG = 12'h018;
  localparam logic [11:0] REG_MBIST = 12'h01C;
  localparam logic [11:0] REG_ENGINE_STATE = 12'h020;
  localparam logic [11:0] REG_REPLAY_CYCLES = 12'h040;
  localparam logic [11:0] REG_REPLAY_OPS = 12'h044;
  localparam logic [11:0] REG_ENGINE_ERROR = 12'h070;

  localparam logic [31:0] ID_VALUE = 32'h4645_4301;

  // COMMAND bits
  localparam logic [31:0] CMD_POWER_DOWN = 32'h1;
  localparam logic [31:0] CMD_POWER_UP = 32'h2;
  localparam logic [31:0] CMD_MBIST_START = 32'h4;
  localparam logic [31:0] CMD_CLEAR_ERRORS = 32'h8;

  // sequencer states in STATUS bits 3:0
  localparam int SEQ_OFF = 0;
  localparam int SEQ_UP_WAIT = 1;
  localparam int SEQ_UP_RESET = 2;
  localparam int SEQ_UP_RELEASE = 3;
  localparam int SEQ_RUN = 4;
  localparam int SEQ_STOP = 5;
  localparam int SEQ_MBIST = 6;
  localparam int SEQ_DOWN_CLAMP = 7;
  localparam int SEQ_DOWN_WAIT = 8;

  localparam int UP_RELEASE_CYCLES = 32;
  localparam int MBIST_CYCLES = 2600;

  // Returns 1 for an offset in the register table.
  function automatic bit reg_mapped(logic [11:0] addr);
    /*verilator no_inline_task*/
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word <= 12'h01C) return 1;
    if (word >= 12'h020 && word <= 12'h034) return 1;
    if (word >= 12'h040 && word <= 12'h06C) return 1;
    return word == REG_ENGINE_ERROR;
  endfunction

  function automatic bit reg_writable(logic [11:0] addr);
    /*verilator no_inline_task*/
    return {addr[11:2], 2'b00} == REG_COMMAND;
  endfunction

  // Bits that may read as 1; every other bit is reserved.
  function automatic logic [31:0] reg_defined_bits(logic [11:0] addr);
    /*verilator no_inline_task*/
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    case (word)
      REG_ID: return 32'hFFFF_FFFF;
      REG_CONFIG: return 32'h0000_FFFF;
      REG_COMMAND: return 32'h0;
      REG_STATUS: return 32'h003F_3FFF;
      REG_OUTSTANDING: return 32'h0000_00FF;
      REG_ERROR_COUNT: return 32'h0000_FFFF;
      REG_ERROR_TAG: return 32'hFFFF_FFFF;
      REG_MBIST: return 32'h0001_3F3F;
      REG_ENGINE_ERROR: return 32'h0000_003F;
      default: begin
        if (word >= 12'h020 && word <= 12'h034) return 32'h0003_FFFF;
        return 32'hFFFF_FFFF;
      end
    endcase
  endfunction

  // operation words
  function automatic logic [31:0] op_word(logic [2:0] code, int src, int dst, logic [7:0] coef);
    /*verilator no_inline_task*/
    logic [31:0] word;
    word = '0;
    word[OP_CODE_HI:OP_CODE_LO] = code;
    word[OP_SRC_HI:OP_SRC_LO] = src[ROW_BITS-1:0];
    word[OP_DST_HI:OP_DST_LO] = dst[ROW_BITS-1:0];
    word[OP_COEF_HI:OP_COEF_LO] = coef;
    return word;
  endfunction

  // headers
  function automatic logic [255:0] load_header(int kprime, int count, int rows, logic [5:0] mask);
    /*verilator no_inline_task*/
    logic [255:0] beat;
    beat = '0;
    beat[HDR_TYPE_HI:HDR_TYPE_LO] = PKT_LOAD;
    beat[HDR_KPRIME_HI:HDR_KPRIME_LO] = kprime[15:0];
    beat[HDR_COUNT_HI:HDR_COUNT_LO] = count[15:0];
    beat[HDR_ROWS_HI:HDR_ROWS_LO] = rows[8:0];
    beat[HDR_MASK_HI:HDR_MASK_LO] = mask;
    return beat;
  endfunction

  function automatic logic [255:0] block_header(int kprime, int stripes, logic [15:0] tag);
    /*verilator no_inline_task*/
    logic [255:0] beat;
    beat = '0;
    beat[HDR_TYPE_HI:HDR_TYPE_LO] = PKT_BLOCK;
    beat[HDR_KPRIME_HI:HDR_KPRIME_LO] = kprime[15:0];
    beat[HDR_COUNT_HI:HDR_COUNT_LO] = stripes[15:0];
    beat[HDR_TAG_HI:HDR_TAG_LO] = tag;
    return beat;
  endfunction

  function automatic logic [255:0] result_header(logic [3:0] status, logic [2:0] source, int kprime,
                                                 int count, logic [15:0] tag);
    /*verilator no_inline_task*/
    logic [255:0] beat;
    beat = '0;
    beat[HDR_TYPE_HI:HDR_TYPE_LO] = PKT_RESULT;
    beat[HDR_STATUS_HI:HDR_STATUS_LO] = status;
    beat[HDR_ENGINE_HI:HDR_ENGINE_LO] = source;
    beat[HDR_KPRIME_HI:HDR_KPRIME_LO] = kprime[15:0];
    beat[HDR_COUNT_HI:HDR_COUNT_LO] = count[15:0];
    beat[HDR_TAG_HI:HDR_TAG_LO] = tag;
    return beat;
  endfunction

  // GF(256) with polynomial 0x11d, 32 bytes at a time
  localparam logic [255:0] LOW_BITS = {32{8'h01}};
  localparam logic [255:0] HIGH_CLEAR = {32{8'hFE}};

  // The doubling is written out in the loop because a separate wide function returned zero here.
  function automatic logic [255:0] gf_scale(logic [7:0] coef, logic [255:0] row);
    /*verilator no_inline_task*/
    logic [255:0] product;
    logic [255:0] power;
    logic [255:0] carry;
    product = '0;
    power = row;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (coef[bit_index]) product = product ^ power;
      carry = (power >> 7) & LOW_BITS;
      power = ((power << 1) & HIGH_CLEAR) ^ carry ^ (carry << 2) ^ (carry << 3) ^ (carry << 4);
    end
    return product;
  endfunction

  // Bytewise reference for the self-test of gf_scale.
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    /*verilator no_inline_task*/
    logic [8:0] acc;
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) product = product ^ shifted;
      acc = {shifted, 1'b0};
      if (acc[8]) acc = acc ^ GF_POLY;
      shifted = acc[7:0];
    end
    return product;
  endfunction

endpackage
