// Drain: EMIT reads and the output port
//
// An issued EMIT reads its row's low half three cycles after issue and its
// high half one cycle later, on a read port of its own. The words land in a
// buffer whose room the issue unit holds as credit, and leave through the
// output register behind the result header. Words beyond the L-th EMIT are
// dropped so that the packet always ends on out_last.
module fec_drain
  import fec_pkg::*;
#(
  parameter int DRAIN_WORDS = 8
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            emit_start,
  input  logic [ROW_BITS-1:0]             late_row,

  input  logic [BANKS-1:0][WORD_BITS-1:0] bank_rdata,
  output logic [BANKS-1:0]                read_bank,
  output logic [BANK_ADDR_BITS-1:0]       read_addr,

  input  logic                            header_load,
  input  logic [WORD_BITS-1:0]            header_word,
  input  logic                            header_last,
  input  logic [ROW_BITS-1:0]             rows,
  input  logic                            schedule_over,

  output logic [WORD_BITS-1:0]            out_data,
  output logic                            out_valid,
  output logic                            out_last,
  input  logic                            out_ready,

  output logic                            pop_done,
  output logic                            idle
);

  localparam int SLOT_B = 3;
  localparam int INDEX_BITS = $clog2(DRAIN_WORDS);

  // row pipeline up to the read slots, the row joining a cycle after issue
  logic [SLOT_B:1]     stage_valid_q;
  logic [ROW_BITS-1:0] stage_row_q [2:SLOT_B];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q[1] <= emit_start;
      for (int stage = 2; stage <= SLOT_B; stage++) begin
        stage_valid_q[stage] <= stage_valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_row_q[2] <= late_row;
    for (int stage = 3; stage <= SLOT_B; stage++) begin
      stage_row_q[stage] <= stage_row_q[stage-1];
    end
  end

  // read port, low half at slot 3 and high half at slot 4
  logic [BANKS-1:0]          read_bank_q;
  logic [BANK_ADDR_BITS-1:0] read_addr_q;
  logic [BANKS-1:0]          data_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank_q <= '0;
      data_bank_q <= '0;
    end else begin
      data_bank_q <= read_bank_q;
      if (stage_valid_q[SLOT_B-1]) begin
        read_bank_q <= 8'b0000_0001 << {stage_row_q[SLOT_B-1][1:0], 1'b0};
      end else if (stage_valid_q[SLOT_B]) begin
        read_bank_q <= 8'b0000_0001 << {stage_row_q[SLOT_B][1:0], 1'b1};
      end else begin
        read_bank_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[SLOT_B-1]) begin
      read_addr_q <= BANK_ADDR_BITS'(stage_row_q[SLOT_B-1] >> 2);
    end else begin
      read_addr_q <= BANK_ADDR_BITS'(stage_row_q[SLOT_B] >> 2);
    end
  end

  assign read_bank = read_bank_q;
  assign read_addr = read_addr_q;

  // word buffer
  logic [WORD_BITS-1:0]  buffer_q [DRAIN_WORDS];
  logic [INDEX_BITS-1:0] head_q;
  logic [INDEX_BITS-1:0] tail_q;
  logic [INDEX_BITS:0]   count_q;
  logic                  push;
  logic [WORD_BITS-1:0]  push_word;

  assign push = |data_bank_q;

  always_comb begin
    push_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      push_word = push_word | (bank_rdata[bank] & {WORD_BITS{data_bank_q[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_q[tail_q] <= push_word;
    end
  end

  // output register
  logic                 header_pending_q;
  logic [WORD_BITS-1:0] header_q;
  logic                 header_last_q;
  logic [ROW_BITS:0]    last_word_q;
  logic [ROW_BITS:0]    sent_q;
  logic                 open_q;
  logic                 load;
  logic                 pop;
  logic                 out_valid_q;
  logic                 header_go;

  // out_ready is the one input used before a register: the output register
  // must know in the cycle of a transfer whether its word was taken.
  assign load = !out_valid_q || out_ready;
  assign pop = load && !header_pending_q && (count_q != '0);

  // The header waits for the first result word, because the egress is held
  // for the whole packet once its header leaves.
  assign header_go = header_pending_q
                  && (header_last_q
                      || (count_q != '0)
                      || (schedule_over && (stage_valid_q == '0) && (read_bank_q == '0) && (data_bank_q == '0)));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 1'b1;
      end
      if (pop) begin
        head_q <= head_q + 1'b1;
      end
      count_q <= count_q + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      header_q <= header_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_pending_q <= 1'b0;
      header_last_q <= 1'b0;
      last_word_q <= '0;
      sent_q <= '0;
      open_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_last <= 1'b0;
      out_data <= '0;
      pop_done <= 1'b0;
    end else begin
      pop_done <= pop;
      if (header_load) begin
        header_pending_q <= 1'b1;
        header_last_q <= header_last;
        last_word_q <= {rows, 1'b0} - 1'b1;
        sent_q <= '0;
        open_q <= !header_last;
      end
      if (load) begin
        if (header_go) begin
          out_valid_q <= 1'b1;
          out_data <= header_q;
          out_last <= header_last_q;
          header_pending_q <= 1'b0;
        end else if (header_pending_q) begin
          out_valid_q <= 1'b0;
          out_last <= 1'b0;
        end else if (pop && open_q) begin
          out_valid_q <= 1'b1;
          out_data <= buffer_q[head_q];
          out_last <= (sent_q == last_word_q);
          sent_q <= sent_q + 1'b1;
          open_q <= (sent_q != last_word_q);
        end else begin
          out_valid_q <= 1'b0;
          out_last <= 1'b0;
        end
      end
    end
  end

  assign out_valid = out_valid_q;

  assign idle = !header_pending_q && !out_valid_q && (count_q == '0)
             && (read_bank_q == '0) && (data_bank_q == '0)
             && (stage_valid_q == '0);

  // Checks start after the first reset, because a random power-up state can break them before it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!(push && count_q == (INDEX_BITS+1)'(DRAIN_WORDS) && !pop));
    end
  end

endmodule
