// Loader and packet sequencer of the engine
//
// Words from the input port pass a four-word skid buffer, because in_ready
// leaves a register and words keep arriving for two cycles after it falls. A
// load packet writes its words to the schedule area. A block packet zero-fills
// the S+H leading rows, writes its stripes after them, zero-fills the padding
// rows up to L-1 and then starts the replay, and we hold the engine busy until
// the replay and its result packet are over.
module fec_loader
  import fec_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic [PORT_BITS-1:0]      in_data,
  input  logic                      in_valid,
  input  logic                      in_last,
  output logic                      in_ready,

  input  logic                      mbist_start,
  input  logic                      mbist_active,
  output logic                      mbist_go,

  input  logic                      replay_idle,
  output logic                      replay_start,
  output logic [OP_COUNT_BITS-1:0]  op_count,
  output logic [ROW_BITS-1:0]       rows,

  output logic                      header_load,
  output logic [WORD_BITS-1:0]      header_word,
  output logic                      header_last,

  output logic [BANKS-1:0]          bank_enable,
  output logic [BANK_ADDR_BITS-1:0] bank_addr,
  output logic [WORD_BITS-1:0]      bank_wdata,

  output logic                      done,
  output logic                      error,
  output logic                      busy,
  output logic                      sched_valid
);

  localparam int DEPTH = 4;
  localparam int WORD_INDEX_BITS = $clog2(SCHED_WORDS + 1);

  // skid buffer
  logic [PORT_BITS-1:0] skid_data_q [DEPTH];
  logic [DEPTH-1:0]     skid_last_q;
  logic [1:0]           skid_head_q;
  logic [1:0]           skid_tail_q;
  logic [2:0]           skid_count_q;
  logic                 ready_sent_q;
  logic                 in_ready_q;
  logic                 push;
  logic                 pop;
  logic [2:0]           count_next;
  logic                 word_valid;
  logic [PORT_BITS-1:0] word;
  logic                 word_last;

  assign push = in_valid && ready_sent_q;
  assign count_next = skid_count_q + 3'(push) - 3'(pop);
  assign word_valid = (skid_count_q != 3'd0);
  assign word = skid_data_q[skid_head_q];
  assign word_last = skid_last_q[skid_head_q];

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data_q[skid_tail_q] <= in_data;
      skid_last_q[skid_tail_q] <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_head_q <= '0;
      skid_tail_q <= '0;
      skid_count_q <= '0;
      ready_sent_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      if (push) begin
        skid_tail_q <= skid_tail_q + 2'd1;
      end
      if (pop) begin
        skid_head_q <= skid_head_q + 2'd1;
      end
      skid_count_q <= count_next;
      ready_sent_q <= in_ready_q;
      in_ready_q <= (32'(count_next) + 32'(in_ready_q) + 1 <= DEPTH);
    end
  end

  assign in_ready = in_ready_q;

  // header fields
  logic [3:0]  word_type;
  logic [15:0] word_kprime;

  assign word_type = word[HDR_TYPE_HI:HDR_TYPE_LO];
  assign word_kprime = word[HDR_KPRIME_HI:HDR_KPRIME_LO];

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FILL_HEAD,
    STRIPES,
    FILL_TAIL,
    DROP,
    RESULT,
    TEST
  } state_t;

  state_t                     state_q;
  logic [15:0]                kprime_q;
  logic [OP_COUNT_BITS-1:0]   op_count_q;
  logic [ROW_BITS-1:0]        rows_q;
  logic                       sched_valid_q;
  logic [15:0]                tag_q;
  logic [15:0]                block_kprime_q;
  logic [ROW_BITS-1:0]        lead_rows_q;
  logic [ROW_BITS-1:0]        fill_row_q;
  logic [ROW_BITS-1:0]        fill_limit_q;
  logic [ROW_BITS-1:0]        stripe_q;
  logic [ROW_BITS-1:0]        stripe_row_q;
  logic                       half_q;
  logic [WORD_INDEX_BITS-1:0] load_word_q;
  logic                       payload_done_q;
  logic                       drop_error_q;
  logic                       settle_q;

  logic       block_match;
  logic       stripe_open;
  logic       fill_more;
  logic [3:0] fill_rows;

  assign block_match = sched_valid_q && (word_kprime == kprime_q);
  assign stripe_open = (32'(stripe_q) < 32'(kprime_q));
  assign fill_more = (fill_row_q < fill_limit_q);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [ROW_BITS-1:0] row;
      row = {fill_row_q[ROW_BITS-1:2], 2'(lane)};
      fill_rows[lane] = (row >= fill_row_q) && (row < fill_limit_q);
    end
  end

  assign pop = word_valid && ((state_q == IDLE && !mbist_start) || state_q == LOAD || state_q == STRIPES || state_q == DROP);

  // Bank writes leave a register, a cycle after the word is taken, so that
  // the write crossbar starts at a flop as it does for the units.
  logic [BANKS-1:0]          write_bank;
  logic [BANK_ADDR_BITS-1:0] write_addr;
  logic [WORD_BITS-1:0]      write_data;
  logic [BANKS-1:0]          bank_enable_q;
  logic [BANK_ADDR_BITS-1:0] bank_addr_q;
  logic [WORD_BITS-1:0]      bank_wdata_q;

  always_comb begin
    write_bank = '0;
    write_addr = '0;
    write_data = '0;
    case (state_q)
      LOAD: begin
        if (word_valid && 32'(load_word_q) < SCHED_WORDS) begin
          write_bank[load_word_q[2:0]] = 1'b1;
        end
        write_addr = BANK_ADDR_BITS'(SCHED_BASE) + BANK_ADDR_BITS'(load_word_q >> 3);
        write_data = word;
      end
      STRIPES: begin
        if (word_valid && stripe_open) begin
          write_bank[{stripe_row_q[1:0], half_q}] = 1'b1;
        end
        write_addr = BANK_ADDR_BITS'(stripe_row_q >> 2);
        write_data = word;
      end
      FILL_HEAD, FILL_TAIL: begin
        for (int lane = 0; lane < 4; lane++) begin
          write_bank[2*lane] = fill_rows[lane];
          write_bank[2*lane+1] = fill_rows[lane];
        end
        write_addr = BANK_ADDR_BITS'(fill_row_q >> 2);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable_q <= '0;
    end else begin
      bank_enable_q <= write_bank;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr_q <= write_addr;
    bank_wdata_q <= write_data;
  end

  assign bank_enable = bank_enable_q;
  assign bank_addr = bank_addr_q;
  assign bank_wdata = bank_wdata_q;

  // sequence
  logic start_error;

  always_comb begin
    start_error = 1'b0;
    if (state_q == IDLE && pop && word_type == PKT_BLOCK) begin
      start_error = !block_match && word_last;
    end
    if (state_q == DROP && pop && word_last && drop_error_q) begin
      start_error = 1'b1;
    end
  end

  // The replay starts a cycle after the last fill, once its write has left
  // the bank register.
  logic replay_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_start_q <= 1'b0;
    end else begin
      replay_start_q <= (state_q == FILL_TAIL) && !fill_more;
    end
  end

  assign replay_start = replay_start_q;
  assign mbist_go = (state_q == IDLE) && mbist_start;

  // The result header is built from packet registers one cycle after the
  // decision, to keep the header decode off the drain's control path.
  logic header_load_q;
  logic header_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_load_q <= 1'b0;
      header_error_q <= 1'b0;
    end else begin
      header_load_q <= ((state_q == FILL_TAIL) && !fill_more) || start_error;
      header_error_q <= start_error;
    end
  end

  assign header_load = header_load_q;
  assign header_last = header_error_q;

  always_comb begin
    header_word = '0;
    header_word[HDR_TYPE_HI:HDR_TYPE_LO] = PKT_RESULT;
    header_word[HDR_TAG_HI:HDR_TAG_LO] = tag_q;
    if (header_error_q) begin
      header_word[HDR_STATUS_HI:HDR_STATUS_LO] = STATUS_ENGINE_ERROR;
      header_word[HDR_KPRIME_HI:HDR_KPRIME_LO] = block_kprime_q;
    end else begin
      header_word[HDR_STATUS_HI:HDR_STATUS_LO] = STATUS_OK;
      header_word[HDR_KPRIME_HI:HDR_KPRIME_LO] = kprime_q;
      header_word[HDR_COUNT_HI:HDR_COUNT_LO] = 16'(rows_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      sched_valid_q <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      settle_q <= 1'b0;
    end else begin
      done <= 1'b0;
      error <= start_error;
      case (state_q)
        IDLE: begin
          if (mbist_start) begin
            state_q <= TEST;
            sched_valid_q <= 1'b0;
            settle_q <= 1'b1;
          end else if (pop) begin
            if (word_type == PKT_LOAD) begin
              sched_valid_q <= 1'b0;
              if (word_last) begin
                sched_valid_q <= 1'b1;
                done <= 1'b1;
              end else begin
                state_q <= LOAD;
              end
            end else if (word_type == PKT_BLOCK) begin
              if (block_match) begin
                state_q <= FILL_HEAD;
              end else if (word_last) begin
                state_q <= RESULT;
                settle_q <= 1'b1;
              end else begin
                state_q <= DROP;
              end
            end else if (!word_last) begin
              state_q <= DROP;
            end
          end
        end
        LOAD: begin
          if (pop && word_last) begin
            state_q <= IDLE;
            sched_valid_q <= 1'b1;
            done <= 1'b1;
          end
        end
        FILL_HEAD: begin
          if (!fill_more) begin
            state_q <= payload_done_q ? FILL_TAIL : STRIPES;
          end
        end
        STRIPES: begin
          if (pop && word_last) begin
            state_q <= FILL_TAIL;
          end
        end
        FILL_TAIL: begin
          if (!fill_more) begin
            state_q <= RESULT;
            settle_q <= 1'b1;
          end
        end
        DROP: begin
          if (pop && word_last) begin
            state_q <= drop_error_q ? RESULT : IDLE;
            settle_q <= 1'b1;
          end
        end
        RESULT: begin
          settle_q <= 1'b0;
          if (!settle_q && replay_idle) begin
            state_q <= IDLE;
            done <= 1'b1;
          end
        end
        TEST: begin
          settle_q <= 1'b0;
          if (!settle_q && !mbist_active) begin
            state_q <= IDLE;
            sched_valid_q <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // packet registers
  always_ff @(posedge clk) begin
    case (state_q)
      IDLE: begin
        if (pop && word_type == PKT_LOAD) begin
          kprime_q <= word_kprime;
          op_count_q <= word[HDR_COUNT_LO +: OP_COUNT_BITS];
          rows_q <= word[HDR_ROWS_HI:HDR_ROWS_LO];
          load_word_q <= '0;
        end
        if (pop && word_type == PKT_BLOCK) begin
          tag_q <= word[HDR_TAG_HI:HDR_TAG_LO];
          block_kprime_q <= word_kprime;
          lead_rows_q <= rows_q - ROW_BITS'(kprime_q);
          fill_row_q <= '0;
          fill_limit_q <= rows_q - ROW_BITS'(kprime_q);
          stripe_q <= '0;
          stripe_row_q <= rows_q - ROW_BITS'(kprime_q);
          half_q <= 1'b0;
          payload_done_q <= word_last;
        end
        if (pop) begin
          drop_error_q <= (word_type == PKT_BLOCK);
        end
      end
      LOAD: begin
        if (pop && 32'(load_word_q) < SCHED_WORDS) begin
          load_word_q <= load_word_q + 1'b1;
        end
      end
      FILL_HEAD: begin
        if (fill_more) begin
          fill_row_q <= {fill_row_q[ROW_BITS-1:2] + 1'b1, 2'b00};
        end else begin
          fill_row_q <= lead_rows_q;
          fill_limit_q <= rows_q;
        end
      end
      STRIPES: begin
        if (pop && stripe_open) begin
          half_q <= !half_q;
          if (half_q) begin
            stripe_q <= stripe_q + 1'b1;
            stripe_row_q <= stripe_row_q + 1'b1;
          end
        end
        if (pop && word_last) begin
          fill_row_q <= stripe_open ? stripe_row_q + 1'b1 : stripe_row_q;
        end
      end
      FILL_TAIL: begin
        if (fill_more) begin
          fill_row_q <= {fill_row_q[ROW_BITS-1:2] + 1'b1, 2'b00};
        end
      end
      default: begin
      end
    endcase
  end

  assign op_count = op_count_q;
  assign rows = rows_q;
  assign sched_valid = sched_valid_q;
  assign busy = (state_q != IDLE) || word_valid || push;

endmodule
