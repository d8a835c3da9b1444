// APB register file on the core clock. Each access from the bridge is decoded
// in its reg_valid cycle and answered one cycle later with reg_done, its read
// data and its error flag. COMMAND writes become one-cycle pulses, and the
// counters and sticky flags are kept here from the status the top collects.
module fec_regs
  import fec_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           reg_valid,
  input  logic                           reg_write,
  input  logic [11:0]                    reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic                           reg_done,
  output logic [31:0]                    reg_rdata,
  output logic                           reg_error,
  output logic                           cmd_power_down,
  output logic                           cmd_power_up,
  output logic                           cmd_mbist_start,
  output logic                           cmd_clear_errors,
  input  logic [3:0]                     seq_state,
  input  logic                           dealing_stopped,
  input  logic                           clamps_on,
  input  logic                           vdds_req,
  input  logic                           vdds_ack_sync,
  input  logic                           mbist_running,
  input  logic                           mbist_clearing,
  input  logic [ENGINES-1:0]             sb_busy,
  input  logic [ENGINES-1:0]             sb_valid,
  input  logic [ENGINES-1:0][15:0]       sb_kprime,
  input  logic [7:0]                     outstanding,
  input  logic                           drop_event,
  input  logic [15:0]                    drop_tag,
  input  logic [15:0]                    drop_kprime,
  input  logic [ENGINES-1:0]             deal_event,
  input  logic [ENGINES-1:0]             engine_replay,
  input  logic [ENGINES-1:0]             engine_op_issue,
  input  logic [ENGINES-1:0]             engine_error,
  input  logic [ENGINES-1:0]             mbist_done,
  input  logic [ENGINES-1:0]             mbist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h4645_4301;

  // word offsets (byte offset / 4)
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_COMMAND = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_OUTSTANDING = 10'h004;
  localparam logic [9:0] WORD_ERROR_COUNT = 10'h005;
  localparam logic [9:0] WORD_ERROR_TAG = 10'h006;
  localparam logic [9:0] WORD_MBIST = 10'h007;
  localparam logic [9:0] WORD_ENGINE_STATE = 10'h008;
  localparam logic [9:0] WORD_REPLAY = 10'h010;
  localparam logic [9:0] WORD_ENGINE_ERROR = 10'h01C;

  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(WINDOW), 4'(ROW_UNITS), 4'(ENGINES)};

  // replay counters
  logic [ENGINES-1:0][31:0] replay_cycles;
  logic [ENGINES-1:0][31:0] replay_ops;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_cycles <= '0;
      replay_ops <= '0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (deal_event[engine]) begin
          replay_cycles[engine] <= '0;
          replay_ops[engine] <= '0;
        end else begin
          if (engine_replay[engine]) begin
            replay_cycles[engine] <= replay_cycles[engine] + 1'b1;
          end
          if (engine_op_issue[engine]) begin
            replay_ops[engine] <= replay_ops[engine] + 1'b1;
          end
        end
      end
    end
  end

  // dropped blocks and engine errors
  logic [15:0]        error_count;
  logic [31:0]        error_tag;
  logic [ENGINES-1:0] engine_error_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
      error_tag <= '0;
      engine_error_flags <= '0;
    end else begin
      if (drop_event) begin
        error_tag <= {drop_kprime, drop_tag};
        if (error_count != 16'hFFFF) begin
          error_count <= error_count + 1'b1;
        end
      end
      // an error in the cycle of CLEAR_ERRORS stays set
      if (cmd_clear_errors) begin
        engine_error_flags <= engine_error;
      end else begin
        engine_error_flags <= engine_error_flags | engine_error;
      end
    end
  end

  // address decode
  logic [9:0] word;
  logic       engine_state_word;
  logic       replay_word;
  logic       mapped;
  logic       writable;
  logic [2:0] engine_index;
  logic [2:0] replay_index;

  assign word = reg_addr[11:2];
  assign engine_index = word[2:0];
  assign replay_index = word[3:1];
  assign engine_state_word = (word[9:3] == WORD_ENGINE_STATE[9:3]) && (engine_index < 3'(ENGINES));
  assign replay_word = (word >= WORD_REPLAY) && (word < WORD_REPLAY + 10'(2 * ENGINES));
  assign mapped = (word <= WORD_MBIST) || engine_state_word || replay_word || (word == WORD_ENGINE_ERROR);
  assign writable = (word == WORD_COMMAND);

  // read sources padded to eight engines, so no index runs past an array
  logic [7:0][31:0] engine_state_value;
  logic [7:0][31:0] replay_cycles_value;
  logic [7:0][31:0] replay_ops_value;

  always_comb begin
    engine_state_value = '0;
    replay_cycles_value = '0;
    replay_ops_value = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_state_value[engine] = {14'd0, sb_busy[engine], sb_valid[engine], sb_kprime[engine]};
      replay_cycles_value[engine] = replay_cycles[engine];
      replay_ops_value[engine] = replay_ops[engine];
    end
  end

  // test results, hidden until the engines have cleared the previous ones
  logic [ENGINES-1:0] mbist_done_shown;
  logic [ENGINES-1:0] mbist_fail_shown;

  assign mbist_done_shown = mbist_done & ~{ENGINES{mbist_clearing}};
  assign mbist_fail_shown = mbist_fail & ~{ENGINES{mbist_clearing}};

  // read multiplexer
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (engine_state_word) begin
      read_value = engine_state_value[engine_index];
    end else if (replay_word) begin
      read_value = word[0] ? replay_ops_value[replay_index] : replay_cycles_value[replay_index];
    end else begin
      case (word)
        WORD_ID: read_value = ID_VALUE;
        WORD_CONFIG: read_value = CONFIG_VALUE;
        WORD_STATUS: read_value = {10'd0, sb_valid, 2'd0, sb_busy, vdds_ack_sync, vdds_req, clamps_on, dealing_stopped, seq_state};
        WORD_OUTSTANDING: read_value = {24'd0, outstanding};
        WORD_ERROR_COUNT: read_value = {16'd0, error_count};
        WORD_ERROR_TAG: read_value = error_tag;
        WORD_MBIST: read_value = {15'd0, mbist_running, 2'd0, mbist_fail_shown, 2'd0, mbist_done_shown};
        WORD_ENGINE_ERROR: read_value = {26'd0, engine_error_flags};
        default: read_value = '0;
      endcase
    end
  end

  // access response
  logic access_error;
  logic command_write;

  assign access_error = !mapped || (reg_write && !writable);
  assign command_write = reg_valid && reg_write && (word == WORD_COMMAND);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      cmd_power_down <= 1'b0;
      cmd_power_up <= 1'b0;
      cmd_mbist_start <= 1'b0;
      cmd_clear_errors <= 1'b0;
    end else begin
      reg_done <= reg_valid;
      reg_error <= reg_valid && access_error;
      cmd_power_down <= command_write && reg_wdata[0];
      cmd_power_up <= command_write && reg_wdata[1];
      cmd_mbist_start <= command_write && reg_wdata[2] && !reg_wdata[0];
      cmd_clear_errors <= command_write && reg_wdata[3];
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      reg_rdata <= reg_write ? '0 : read_value;
    end
  end

endmodule
