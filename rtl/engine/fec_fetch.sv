// Fetch unit: schedule words from the banks into the issue window
//
// Schedule word w sits in bank w mod 8 at word 80 + w div 8 and holds four
// operations, earliest in its low bits. We read a word only in a cycle that
// no issued operation has reserved for that bank, keep up to four words in a
// small buffer, and hand the window one operation per cycle from a register.
// The stream ends after the operation count or at the first END or reserved
// opcode.
module fec_fetch
  import fec_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_mode,

  input  logic                            start,
  input  logic [OP_COUNT_BITS-1:0]        op_count,

  input  logic [BANKS-1:0]                bank_busy,
  input  logic [BANKS-1:0][WORD_BITS-1:0] bank_rdata,
  output logic [BANKS-1:0]                read_bank,
  output logic [BANK_ADDR_BITS-1:0]       read_addr,

  output logic                            op_valid,
  output logic [31:0]                     op_word,
  input  logic                            op_taken,
  output logic                            finished,
  output logic                            emit_seen
);

  localparam int DEPTH = 4;
  localparam int WORD_INDEX_BITS = $clog2(SCHED_WORDS);

  logic fetch_clk;
  logic drained_q;
  logic op_valid_q;

  assign finished = drained_q && !op_valid_q;

  fec_clock_gate u_fetch_gate (
    .clk      (clk),
    .enable   (start || !finished || rst),
    .test_mode(test_mode),
    .gated_clk(fetch_clk)
  );

  // word requests
  logic [WORD_INDEX_BITS-1:0] next_word_q;
  logic [BANK_ADDR_BITS-1:0]  next_addr_q;
  logic [WORD_INDEX_BITS-1:0] last_word_q;
  logic                       words_left_q;
  logic [2:0]                 count_q;
  logic                       arriving;
  logic [BANKS-1:0]           arriving_bank_q;
  logic [BANKS-1:0]           want_bank;
  logic                       request;

  assign want_bank = 8'b0000_0001 << next_word_q[2:0];
  assign arriving = |arriving_bank_q;
  assign request = words_left_q && !drained_q
                && (32'(count_q) + 32'(arriving) < DEPTH)
                && !(|(want_bank & bank_busy));
  assign read_bank = want_bank & {BANKS{request}};
  assign read_addr = next_addr_q;

  // The last word index is (n + 3) / 4 - 1, kept so that a full schedule of
  // 1,408 words fits the index width.
  logic [OP_COUNT_BITS-1:0] op_count_up;
  assign op_count_up = op_count + OP_COUNT_BITS'(3);

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      next_word_q <= '0;
      next_addr_q <= BANK_ADDR_BITS'(SCHED_BASE);
      last_word_q <= '0;
      words_left_q <= 1'b0;
      arriving_bank_q <= '0;
    end else if (start) begin
      next_word_q <= '0;
      next_addr_q <= BANK_ADDR_BITS'(SCHED_BASE);
      last_word_q <= WORD_INDEX_BITS'((op_count_up >> 2) - OP_COUNT_BITS'(1));
      words_left_q <= (op_count != '0);
      arriving_bank_q <= '0;
    end else begin
      arriving_bank_q <= read_bank;
      if (request) begin
        next_word_q <= next_word_q + 1'b1;
        if (next_word_q[2:0] == 3'd7) begin
          next_addr_q <= next_addr_q + 1'b1;
        end
        words_left_q <= (next_word_q != last_word_q);
      end
    end
  end

  // word buffer
  logic [WORD_BITS-1:0] buffer_q [DEPTH];
  logic [1:0]           head_q;
  logic [1:0]           tail_q;
  logic [1:0]           lane_q;
  logic [WORD_BITS-1:0] arriving_word;
  logic                 pop;

  always_comb begin
    arriving_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      arriving_word = arriving_word | (bank_rdata[bank] & {WORD_BITS{arriving_bank_q[bank]}});
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (arriving) begin
      buffer_q[tail_q] <= arriving_word;
    end
  end

  // The window takes its operation from a register, so that the buffer
  // select stays out of the entering hazard compares.
  logic [OP_COUNT_BITS-1:0] ops_left_q;
  logic                     emit_seen_q;
  logic [31:0]              candidate;
  logic [2:0]               candidate_code;
  logic                     candidate_valid;
  logic                     stop;
  logic                     move;
  logic [31:0]              op_q;

  assign candidate = buffer_q[head_q][32*lane_q +: 32];
  assign candidate_code = candidate[OP_CODE_HI:OP_CODE_LO];
  assign candidate_valid = (count_q != 3'd0) && !drained_q;
  assign stop = candidate_valid && ((candidate_code == OP_END) || (candidate_code > OP_EMIT));
  assign move = candidate_valid && !stop && (!op_valid_q || op_taken);
  assign pop = move && (lane_q == 2'd3);

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      lane_q <= '0;
      ops_left_q <= '0;
      drained_q <= 1'b1;
      op_valid_q <= 1'b0;
      emit_seen_q <= 1'b0;
    end else if (start) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      lane_q <= '0;
      ops_left_q <= op_count;
      drained_q <= (op_count == '0);
      op_valid_q <= 1'b0;
      emit_seen_q <= 1'b0;
    end else begin
      if (arriving) begin
        tail_q <= tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + 3'(arriving) - 3'(pop);
      if (move) begin
        op_valid_q <= 1'b1;
        lane_q <= lane_q + 2'd1;
        ops_left_q <= ops_left_q - 1'b1;
        if (ops_left_q == OP_COUNT_BITS'(1)) begin
          drained_q <= 1'b1;
        end
      end else if (op_taken) begin
        op_valid_q <= 1'b0;
      end
      if (stop) begin
        drained_q <= 1'b1;
      end
      if (op_taken && op_q[OP_CODE_HI:OP_CODE_LO] == OP_EMIT) begin
        emit_seen_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (move) begin
      op_q <= candidate;
    end
  end

  assign op_valid = op_valid_q;
  assign op_word = op_q;
  assign emit_seen = emit_seen_q;

  // Checks start after the first reset, because a random power-up state can break them before it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!(op_taken && !op_valid));
      assert (!(arriving && !pop && count_q == 3'(DEPTH)));
    end
  end

endmodule
