// Issue window of the engine
//
// Fetched operations wait in sixteen fixed slots, with a dependency matrix,
// a RAW countdown and an age relation kept for every pair. Each cycle we pick
// the oldest entry that has no older unissued dependency, an expired
// countdown, a free unit (or drain room for an EMIT) and free bank slots, and
// we update the tables in that same cycle, so the next decision always sees
// the operation issued just before it.
module fec_issue
  import fec_pkg::*;
#(
  parameter int UNITS = ROW_UNITS,
  parameter int DRAIN_WORDS = 8
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      enter_valid,
  input  logic [31:0]               enter_op,
  output logic                      enter_ready,

  input  logic                      drain_pop,

  output logic [UNITS-1:0]          unit_start,
  output logic                      emit_start,
  output logic [3:0]                issue_a_pair,
  output logic [BANK_ADDR_BITS-1:0] issue_a_word,
  output logic                      row_issue,

  output logic [2:0]                late_code,
  output logic [ROW_BITS-1:0]       late_dst,
  output logic [7:0]                late_coef,

  output logic [BANKS-1:0]          bank_busy,
  output logic                      window_empty,
  output logic                      row_ops_waiting
);

  localparam int SLOT_A = 1;
  localparam int SLOT_B = 3;
  localparam int SLOT_W = LAST_WRITE - 1;
  localparam int PAIRS = WINDOW * (WINDOW - 1) / 2;
  localparam int FLIGHT_AGES = LAST_WRITE - 2;
  localparam logic [2:0] COUNTDOWN_LOAD = 3'(LAST_WRITE - 1);
  localparam logic [1:0] UNIT_HOLD = 2'(ISSUE_INTERVAL - 1);
  localparam int CREDIT_BITS = $clog2(DRAIN_WORDS + 1);
  localparam logic [CREDIT_BITS-1:0] CREDIT_LIMIT = CREDIT_BITS'(DRAIN_WORDS - 2);

  function automatic int pair(int older_index, int younger_index);
    pair = older_index * (older_index - 1) / 2 + younger_index;
  endfunction

  function automatic logic [3:0] pair_of(logic [1:0] row_low);
    pair_of = 4'b0001 << row_low;
  endfunction

  // window entries
  logic [WINDOW-1:0]         valid_q;
  logic [WINDOW-1:0]         emit_q;
  logic [WINDOW-1:0]         writes_q;
  logic [WINDOW-1:0]         reads_src_q;
  logic [WINDOW-1:0]         reads_a_q;
  logic [WINDOW-1:0]         reads_b_q;
  logic [2:0]                code_q [WINDOW];
  logic [ROW_BITS-1:0]       src_q [WINDOW];
  logic [ROW_BITS-1:0]       dst_q [WINDOW];
  logic [7:0]                coef_q [WINDOW];
  logic [3:0]                a_pair_q [WINDOW];
  logic [BANK_ADDR_BITS-1:0] a_word_q [WINDOW];
  logic [3:0]                d_pair_q [WINDOW];
  logic [2:0]                countdown_q [WINDOW];
  logic [WINDOW-1:0]         depend_q [WINDOW];
  logic [WINDOW-1:0]         raw_q [WINDOW];

  // Bit pair(i, j) with i > j is set while entry i is older than entry j.
  // It needs no reset, because it is written whenever i or j enters.
  logic [PAIRS-1:0]          elder_q;

  // bank reservations, column s is the use s cycles from now
  logic [LAST_WRITE-1:0] reserved_q [BANKS];

  // writers issued in the last cycles, youngest first
  logic [FLIGHT_AGES:1]  flight_valid_q;
  logic [ROW_BITS-1:0]   flight_dst_q [2:FLIGHT_AGES];

  logic [1:0]             unit_hold_q [UNITS];
  logic [CREDIT_BITS-1:0] credit_q;
  logic                   emit_last_q;

  // resources
  logic [UNITS-1:0] unit_free;
  logic [UNITS-1:0] unit_first;
  logic             unit_any;
  logic             emit_room;

  always_comb begin
    unit_first = '0;
    for (int unit = UNITS - 1; unit >= 0; unit--) begin
      unit_free[unit] = (unit_hold_q[unit] == 2'd0);
      if (unit_free[unit]) begin
        unit_first = '0;
        unit_first[unit] = 1'b1;
      end
    end
    unit_any = |unit_free;
    emit_room = (credit_q <= CREDIT_LIMIT) && !emit_last_q;
  end

  // bank slots taken, folded per bank pair
  logic [3:0] taken_a;
  logic [3:0] taken_b;
  logic [3:0] taken_w;

  always_comb begin
    for (int bank_pair = 0; bank_pair < 4; bank_pair++) begin
      taken_a[bank_pair] = reserved_q[2*bank_pair][SLOT_A] | reserved_q[2*bank_pair+1][SLOT_A+1];
      taken_b[bank_pair] = reserved_q[2*bank_pair][SLOT_B] | reserved_q[2*bank_pair+1][SLOT_B+1];
      taken_w[bank_pair] = reserved_q[2*bank_pair][SLOT_W];
    end
  end

  // ready rule
  logic [WINDOW-1:0] ready;
  logic [WINDOW-1:0] conflict;

  always_comb begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      conflict[entry] = (reads_a_q[entry] && |(a_pair_q[entry] & taken_a))
                      || (reads_b_q[entry] && |(d_pair_q[entry] & taken_b))
                      || (writes_q[entry] && |(d_pair_q[entry] & taken_w));
      ready[entry] = valid_q[entry]
                   && !(|depend_q[entry])
                   && (countdown_q[entry] == 3'd0)
                   && (emit_q[entry] ? emit_room : unit_any)
                   && !conflict[entry];
    end
  end

  // oldest ready, one AND tree per entry
  logic [WINDOW-1:0] grant;

  always_comb begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      logic blocked;
      blocked = 1'b0;
      for (int other = 0; other < WINDOW; other++) begin
        if (other > entry) begin
          blocked = blocked | (ready[other] & elder_q[pair(other, entry)]);
        end else if (other < entry) begin
          blocked = blocked | (ready[other] & !elder_q[pair(entry, other)]);
        end
      end
      grant[entry] = ready[entry] & !blocked;
    end
  end

  // issued operation, with only what the units need at once
  logic       issue;
  logic       issue_emit;
  logic       issue_writes;
  logic       issue_reads_a;
  logic       issue_reads_b;
  logic [3:0] issue_d_pair;

  always_comb begin
    issue_emit = 1'b0;
    issue_writes = 1'b0;
    issue_reads_a = 1'b0;
    issue_reads_b = 1'b0;
    issue_a_pair = '0;
    issue_a_word = '0;
    issue_d_pair = '0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      issue_emit = issue_emit | (grant[entry] & emit_q[entry]);
      issue_writes = issue_writes | (grant[entry] & writes_q[entry]);
      issue_reads_a = issue_reads_a | (grant[entry] & reads_a_q[entry]);
      issue_reads_b = issue_reads_b | (grant[entry] & reads_b_q[entry]);
      issue_a_pair = issue_a_pair | (a_pair_q[entry] & {4{grant[entry]}});
      issue_a_word = issue_a_word | (a_word_q[entry] & {BANK_ADDR_BITS{grant[entry]}});
      issue_d_pair = issue_d_pair | (d_pair_q[entry] & {4{grant[entry]}});
    end
    issue = |grant;
  end

  // The rest of the issued entry is read a cycle later. Its slot is free by
  // then but cannot be written again before the end of that cycle.
  logic [WINDOW-1:0] grant_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= '0;
    end else begin
      grant_q <= grant;
    end
  end

  always_comb begin
    late_code = '0;
    late_dst = '0;
    late_coef = '0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      late_code = late_code | (code_q[entry] & {3{grant_q[entry]}});
      late_dst = late_dst | (dst_q[entry] & {ROW_BITS{grant_q[entry]}});
      late_coef = late_coef | (coef_q[entry] & {8{grant_q[entry]}});
    end
  end

  assign row_issue = issue & !issue_emit;
  assign emit_start = issue & issue_emit;
  assign unit_start = unit_first & {UNITS{row_issue}};

  // new reservations by slot
  logic [LAST_WRITE:0] claim [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      claim[bank] = '0;
    end
    for (int bank_pair = 0; bank_pair < 4; bank_pair++) begin
      claim[2*bank_pair][SLOT_A] = issue_reads_a & issue_a_pair[bank_pair];
      claim[2*bank_pair+1][SLOT_A+1] = issue_reads_a & issue_a_pair[bank_pair];
      claim[2*bank_pair][SLOT_B] = issue_reads_b & issue_d_pair[bank_pair];
      claim[2*bank_pair+1][SLOT_B+1] = issue_reads_b & issue_d_pair[bank_pair];
      claim[2*bank_pair][SLOT_W] = issue_writes & issue_d_pair[bank_pair];
      claim[2*bank_pair+1][SLOT_W+1] = issue_writes & issue_d_pair[bank_pair];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst) begin
        reserved_q[bank] <= '0;
      end else begin
        reserved_q[bank] <= {1'b0, reserved_q[bank][LAST_WRITE-1:1]} | claim[bank][LAST_WRITE:1];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_busy[bank] = reserved_q[bank][0];
    end
  end

  // units and drain credit
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (rst) begin
        unit_hold_q[unit] <= '0;
      end else if (unit_start[unit]) begin
        unit_hold_q[unit] <= UNIT_HOLD;
      end else if (unit_hold_q[unit] != 2'd0) begin
        unit_hold_q[unit] <= unit_hold_q[unit] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= '0;
      emit_last_q <= 1'b0;
    end else begin
      credit_q <= credit_q + (emit_start ? CREDIT_BITS'(2) : '0) - (drain_pop ? CREDIT_BITS'(1) : '0);
      emit_last_q <= emit_start;
    end
  end

  // in-flight writers
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid_q <= '0;
    end else begin
      flight_valid_q[1] <= row_issue;
      for (int age = 2; age <= FLIGHT_AGES; age++) begin
        flight_valid_q[age] <= flight_valid_q[age-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_dst_q[2] <= late_dst;
    for (int age = 3; age <= FLIGHT_AGES; age++) begin
      flight_dst_q[age] <= flight_dst_q[age-1];
    end
  end

  // entering operation
  logic [2:0]          new_code;
  logic [ROW_BITS-1:0] new_src;
  logic [ROW_BITS-1:0] new_dst;
  logic                new_emit;
  logic                new_writes;
  logic                new_reads_src;
  logic [WINDOW-1:0]   free_first;
  logic [WINDOW-1:0]   enter_here;

  assign new_code = enter_op[OP_CODE_HI:OP_CODE_LO];
  assign new_src = enter_op[OP_SRC_HI:OP_SRC_LO];
  assign new_dst = enter_op[OP_DST_HI:OP_DST_LO];
  assign new_emit = (new_code == OP_EMIT);
  assign new_writes = (new_code == OP_XOR) || (new_code == OP_SCALE) || (new_code == OP_SCALE_ADD);
  assign new_reads_src = (new_code == OP_XOR) || (new_code == OP_SCALE_ADD);
  assign enter_ready = !(&valid_q);

  always_comb begin
    free_first = '0;
    for (int entry = WINDOW - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        free_first = '0;
        free_first[entry] = 1'b1;
      end
    end
    enter_here = free_first & {WINDOW{enter_valid}};
  end

  // hazards against the window
  // An EMIT takes every older row operation as its producer, whatever its row. Otherwise a
  // packet could start while row operations still run, and hold egress until they end.
  logic [WINDOW-1:0] new_raw;
  logic [WINDOW-1:0] new_depend;
  logic              new_after_last;

  always_comb begin
    new_after_last = 1'b0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      logic same_dst;
      logic src_on_dst;
      logic dst_on_src;
      logic live;
      same_dst = (new_dst == dst_q[entry]);
      src_on_dst = (new_src == dst_q[entry]);
      dst_on_src = (new_dst == src_q[entry]);
      live = valid_q[entry] & !grant[entry];
      new_raw[entry] = writes_q[entry] && (same_dst || (new_reads_src && src_on_dst) || new_emit);
      new_after_last = new_after_last | (new_raw[entry] & grant_q[entry]);
      new_depend[entry] = live && (new_raw[entry]
                                   || (new_writes && (same_dst || (reads_src_q[entry] && dst_on_src)))
                                   || (new_emit && emit_q[entry]));
    end
  end

  // Against writers already issued, the countdown starts where the producer's
  // own dependants stand. The writer issued last cycle is still found in its
  // old slot, and the one issued in this same cycle counts at the full load.
  logic [2:0] new_countdown;

  always_comb begin
    new_countdown = 3'd0;
    for (int age = FLIGHT_AGES; age >= 2; age--) begin
      if (flight_valid_q[age] && (new_emit || (new_dst == flight_dst_q[age]) || (new_reads_src && (new_src == flight_dst_q[age])))) begin
        new_countdown = COUNTDOWN_LOAD - 3'(age);
      end
    end
    if (new_after_last) begin
      new_countdown = COUNTDOWN_LOAD - 3'd1;
    end
    if (|(new_raw & valid_q & grant)) begin
      new_countdown = COUNTDOWN_LOAD;
    end
  end

  // window update
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~grant) | enter_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      if (enter_here[entry]) begin
        code_q[entry] <= new_code;
        src_q[entry] <= new_src;
        dst_q[entry] <= new_dst;
        coef_q[entry] <= (new_code == OP_XOR) ? 8'd1 : enter_op[OP_COEF_HI:OP_COEF_LO];
        emit_q[entry] <= new_emit;
        writes_q[entry] <= new_writes;
        reads_src_q[entry] <= new_reads_src;
        reads_a_q[entry] <= new_writes;
        reads_b_q[entry] <= new_reads_src || new_emit;
        a_pair_q[entry] <= pair_of((new_code == OP_SCALE) ? new_dst[1:0] : new_src[1:0]);
        a_word_q[entry] <= BANK_ADDR_BITS'(((new_code == OP_SCALE) ? new_dst : new_src) >> 2);
        d_pair_q[entry] <= pair_of(new_dst[1:0]);
        depend_q[entry] <= new_depend;
        raw_q[entry] <= new_raw & valid_q & ~grant;
        countdown_q[entry] <= new_countdown;
      end else begin
        depend_q[entry] <= depend_q[entry] & ~grant;
        raw_q[entry] <= raw_q[entry] & ~grant;
        if (|(raw_q[entry] & grant)) begin
          countdown_q[entry] <= COUNTDOWN_LOAD;
        end else if (countdown_q[entry] != 3'd0) begin
          countdown_q[entry] <= countdown_q[entry] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int older = 1; older < WINDOW; older++) begin
      for (int younger = 0; younger < older; younger++) begin
        if (enter_here[older]) begin
          elder_q[pair(older, younger)] <= 1'b0;
        end else if (enter_here[younger]) begin
          elder_q[pair(older, younger)] <= 1'b1;
        end
      end
    end
  end

  assign window_empty = !(|valid_q);
  assign row_ops_waiting = |(valid_q & ~emit_q);

  // Checks of the pick. The reference ready rule works from the rows and
  // opcodes directly, and an entry's rank counts the older ready entries.
  logic [WINDOW-1:0] check_ready;
  logic [WINDOW-1:0] check_grant;
  logic [4:0]        check_rank [WINDOW];
  logic [4:0]        grant_count;
  logic [2:0]        issue_history_q;

  always_comb begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      logic [1:0] a_row;
      logic       busy;
      logic       has_src;
      a_row = (code_q[entry] == OP_SCALE) ? dst_q[entry][1:0] : src_q[entry][1:0];
      has_src = (code_q[entry] == OP_XOR) || (code_q[entry] == OP_SCALE_ADD);
      busy = 1'b0;
      if (code_q[entry] != OP_EMIT) begin
        busy = busy | reserved_q[{a_row, 1'b0}][1] | reserved_q[{a_row, 1'b1}][2];
        busy = busy | reserved_q[{dst_q[entry][1:0], 1'b0}][LAST_WRITE-1];
      end
      if (has_src || (code_q[entry] == OP_EMIT)) begin
        busy = busy | reserved_q[{dst_q[entry][1:0], 1'b0}][3] | reserved_q[{dst_q[entry][1:0], 1'b1}][4];
      end
      check_ready[entry] = valid_q[entry] && !busy && (countdown_q[entry] == 3'd0) && (depend_q[entry] == '0);
      if (code_q[entry] == OP_EMIT) begin
        check_ready[entry] = check_ready[entry] && (int'(credit_q) + 2 <= DRAIN_WORDS) && !emit_last_q;
      end else begin
        check_ready[entry] = check_ready[entry] && (unit_free != '0);
      end
    end
    for (int entry = 0; entry < WINDOW; entry++) begin
      check_rank[entry] = '0;
      for (int other = 0; other < WINDOW; other++) begin
        if (other > entry && valid_q[other] && check_ready[other] && elder_q[pair(other, entry)]) begin
          check_rank[entry] = check_rank[entry] + 5'd1;
        end
        if (other < entry && valid_q[other] && check_ready[other] && !elder_q[pair(entry, other)]) begin
          check_rank[entry] = check_rank[entry] + 5'd1;
        end
      end
      check_grant[entry] = check_ready[entry] && (check_rank[entry] == 5'd0);
    end
    grant_count = '0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      grant_count = grant_count + 5'(grant[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_history_q <= '0;
    end else begin
      issue_history_q <= {issue_history_q[1:0], row_issue};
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
      assert (grant == check_grant);
      assert (grant_count <= 5'd1);
      assert (32'(row_issue) + 32'(issue_history_q[0]) + 32'(issue_history_q[1]) + 32'(issue_history_q[2]) <= UNITS);
    end
  end

endmodule
