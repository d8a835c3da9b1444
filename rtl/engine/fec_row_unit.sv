// Row-operation unit with one read port and one write port on the crossbar
//
// An operation spends four cycles in the read context, which addresses the A
// half-rows (src, or dst for SCALE) and then the dst half-rows, and two cycles
// in the write context, which writes dst low and high. Each A half is scaled
// in the GF lanes while the next word is read. Every word read from the banks
// is registered before it is used, so the dst half is added to its product a
// cycle after it arrives and the write crossbar starts at a register. At issue
// we get only the A row's bank pair and word, and the rest of the operation a
// cycle later.
module fec_row_unit
  import fec_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                test_mode,

  input  logic                                start,
  input  logic [3:0]                          a_pair,
  input  logic [BANK_ADDR_BITS-1:0]           a_word,
  input  logic [2:0]                          late_code,
  input  logic [ROW_BITS-1:0]                 late_dst,
  input  logic [7:0]                          late_coef,

  input  logic [BANKS-1:0][WORD_BITS-1:0]     bank_rdata,
  output logic [BANKS-1:0]                    read_bank,
  output logic [BANK_ADDR_BITS-1:0]           read_addr,
  output logic [BANKS-1:0]                    write_bank,
  output logic [BANK_ADDR_BITS-1:0]           write_addr,
  output logic [WORD_BITS-1:0]                write_data,
  output logic                                busy,
  output logic                                last_write
);

  function automatic logic [BANKS-1:0] bank_of(logic [1:0] row_low, logic high);
    bank_of = 8'b0000_0001 << {row_low, high};
  endfunction

  function automatic logic [BANK_ADDR_BITS-1:0] word_of(logic [ROW_BITS-1:0] row);
    word_of = BANK_ADDR_BITS'(row >> 2);
  endfunction

  function automatic logic [BANKS-1:0] bank_of_pair(logic [3:0] pair, logic high);
    for (int index = 0; index < 4; index++) begin
      bank_of_pair[2*index] = pair[index] & !high;
      bank_of_pair[2*index+1] = pair[index] & high;
    end
  endfunction

  function automatic logic [7:0] times_x(logic [7:0] value);
    times_x = {value[6:0], 1'b0} ^ (value[7] ? GF_POLY[7:0] : 8'h00);
  endfunction

  function automatic logic [7:0][7:0] multiples_of(logic [7:0] coef);
    logic [7:0] value;
    value = coef;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      multiples_of[bit_index] = value;
      value = times_x(value);
    end
  endfunction

  // read context, phase 0 to 3 addresses A low, A high, dst low, dst high
  logic                      read_valid_q;
  logic [1:0]                read_phase_q;
  logic                      started_q;
  logic [3:0]                a_pair_q;
  logic [BANK_ADDR_BITS-1:0] a_word_q;
  logic [ROW_BITS-1:0]       d_row_q;
  logic [7:0][7:0]           multiple_q;
  logic                      keep_dst_q;
  logic                      read_done;

  // write context, phase 0 writes dst low and phase 1 dst high
  logic                      write_start_q;
  logic                      write_valid_q;
  logic                      write_phase_q;
  logic [ROW_BITS-1:0]       w_row_q;
  logic                      w_keep_dst_q;

  assign read_done = read_valid_q && (read_phase_q == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      read_phase_q <= '0;
    end else if (start) begin
      read_valid_q <= 1'b1;
      read_phase_q <= '0;
    end else if (read_valid_q) begin
      read_valid_q <= !read_done;
      read_phase_q <= read_phase_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started_q <= 1'b0;
    end else begin
      started_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      a_pair_q <= a_pair;
      a_word_q <= a_word;
    end
  end

  always_ff @(posedge clk) begin
    if (started_q) begin
      d_row_q <= late_dst;
      multiple_q <= multiples_of(late_coef);
      keep_dst_q <= (late_code != OP_SCALE);
    end
  end

  // The dst words wait a cycle in the read register, so the write context
  // starts a cycle after the last read.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_start_q <= 1'b0;
    end else begin
      write_start_q <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
      write_phase_q <= 1'b0;
    end else if (write_start_q) begin
      write_valid_q <= 1'b1;
      write_phase_q <= 1'b0;
    end else if (write_valid_q) begin
      write_valid_q <= !write_phase_q;
      write_phase_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      w_row_q <= d_row_q;
      w_keep_dst_q <= keep_dst_q;
    end
  end

  // port registers for the next cycle
  logic [BANKS-1:0]          read_bank_q;
  logic [BANK_ADDR_BITS-1:0] read_addr_q;
  logic [BANKS-1:0]          write_bank_q;
  logic [BANK_ADDR_BITS-1:0] write_addr_q;
  logic                      last_write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank_q <= '0;
    end else if (start) begin
      read_bank_q <= bank_of_pair(a_pair, 1'b0);
    end else if (read_valid_q && read_phase_q == 2'd0) begin
      read_bank_q <= bank_of_pair(a_pair_q, 1'b1);
    end else if (read_valid_q && read_phase_q == 2'd1 && keep_dst_q) begin
      read_bank_q <= bank_of(d_row_q[1:0], 1'b0);
    end else if (read_valid_q && read_phase_q == 2'd2 && keep_dst_q) begin
      read_bank_q <= bank_of(d_row_q[1:0], 1'b1);
    end else begin
      read_bank_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_addr_q <= a_word;
    end else if (read_phase_q == 2'd0) begin
      read_addr_q <= a_word_q;
    end else begin
      read_addr_q <= word_of(d_row_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank_q <= '0;
      last_write_q <= 1'b0;
    end else if (write_start_q) begin
      write_bank_q <= bank_of(w_row_q[1:0], 1'b0);
      last_write_q <= 1'b0;
    end else if (write_valid_q && !write_phase_q) begin
      write_bank_q <= bank_of(w_row_q[1:0], 1'b1);
      last_write_q <= 1'b1;
    end else begin
      write_bank_q <= '0;
      last_write_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= word_of(w_row_q);
  end

  assign read_bank = read_bank_q;
  assign read_addr = read_addr_q;
  assign write_bank = write_bank_q;
  assign write_addr = write_addr_q;
  assign last_write = last_write_q;
  assign busy = read_valid_q || write_start_q || write_valid_q;

  // datapath, clocked only while an operation is in the unit
  logic data_clk;

  fec_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (busy || rst),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  logic [BANKS-1:0]     data_bank_q;
  logic [WORD_BITS-1:0] read_word;
  logic [WORD_BITS-1:0] read_q;
  logic [WORD_BITS-1:0] product;
  logic [WORD_BITS-1:0] product_q;
  logic [WORD_BITS-1:0] product_delay_q;
  logic [WORD_BITS-1:0] write_q;

  always_comb begin
    read_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_word = read_word | (bank_rdata[bank] & {WORD_BITS{data_bank_q[bank]}});
    end
  end

  fec_gf_scale u_scale (
    .multiple(multiple_q),
    .data    (read_q),
    .product (product)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      data_bank_q <= '0;
    end else begin
      data_bank_q <= read_bank_q;
    end
  end

  // A dst word stands in read_q while the product of its A word stands in
  // product_delay_q.
  always_ff @(posedge data_clk) begin
    read_q <= read_word;
    product_q <= product;
    product_delay_q <= product_q;
    write_q <= (read_q & {WORD_BITS{w_keep_dst_q}}) ^ product_delay_q;
  end

  assign write_data = write_q;

  // Write-back bound, counted from the issue on a cycle counter of our own.
  logic [3:0] since_issue_q [2];
  logic       pending_q [2];
  logic       slot_q;
  logic       retire_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q[0] <= 1'b0;
      pending_q[1] <= 1'b0;
      slot_q <= 1'b0;
      retire_q <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (pending_q[slot]) begin
          since_issue_q[slot] <= since_issue_q[slot] + 4'd1;
        end
      end
      if (last_write_q) begin
        pending_q[retire_q] <= 1'b0;
        retire_q <= !retire_q;
      end
      if (start) begin
        pending_q[slot_q] <= 1'b1;
        since_issue_q[slot_q] <= 4'd0;
        slot_q <= !slot_q;
      end
    end
  end

  // Checks start after the first reset, because a random power-up state can break them before it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!(start && read_valid_q && !read_done));
      for (int slot = 0; slot < 2; slot++) begin
        assert (!pending_q[slot] || since_issue_q[slot] < 4'(WRITEBACK_BOUND));
      end
      if (last_write_q) begin
        assert (pending_q[retire_q] && since_issue_q[retire_q] < 4'(WRITEBACK_BOUND));
      end
    end
  end

endmodule
