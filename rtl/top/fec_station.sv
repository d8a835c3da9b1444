// Spine station under one engine.
// Both streams pass through a register stage here on their way east. Ingress beats that carry
// this engine in their mask are split into 128-bit words for the engine, result words from the
// engine are joined into beats and sent east once the arbiter grants this station. The engine's
// outputs pass the clamps and are registered, status moves one station west per cycle, and the
// core reset moves one station east per cycle.
module fec_station
  import fec_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                     clk,
  input  logic                     rst_n_in,
  output logic                     rst_n_out,
  input  logic                     test_mode,

  // ingress spine
  input  logic                     west_valid,
  output logic                     west_ready,
  input  logic [STREAM_BITS-1:0]   west_data,
  input  logic                     west_last,
  input  logic                     west_first,
  input  logic [ENGINES-1:0]       west_mask,
  output logic                     east_valid,
  input  logic                     east_ready,
  output logic [STREAM_BITS-1:0]   east_data,
  output logic                     east_last,
  output logic                     east_first,
  output logic [ENGINES-1:0]       east_mask,

  // egress spine
  input  logic                     upstream_valid,
  output logic                     upstream_ready,
  input  logic [STREAM_BITS-1:0]   upstream_data,
  input  logic                     upstream_last,
  output logic                     downstream_valid,
  input  logic                     downstream_ready,
  output logic [STREAM_BITS-1:0]   downstream_data,
  output logic                     downstream_last,

  // egress arbitration, bit ENGINES for the error source
  input  logic [ENGINES:0]         announce_in,
  output logic [ENGINES:0]         announce_out,
  input  logic [ENGINES:0]         grant_in,
  output logic [ENGINES:0]         grant_out,

  // control toward the east
  input  logic                     clamp_pass_in,
  output logic                     clamp_pass_out,
  input  logic                     engine_rst_n_in,
  output logic                     engine_rst_n_out,
  input  logic                     mbist_start_in,
  output logic                     mbist_start_out,

  // status toward the west
  input  logic                     egress_done_in,
  output logic                     egress_done_out,
  input  logic [ENGINES-1:0]       busy_in,
  output logic [ENGINES-1:0]       busy_out,
  input  logic [ENGINES-1:0]       done_in,
  output logic [ENGINES-1:0]       done_out,
  input  logic [ENGINES-1:0]       sched_valid_in,
  output logic [ENGINES-1:0]       sched_valid_out,
  input  logic [ENGINES-1:0]       error_in,
  output logic [ENGINES-1:0]       error_out,
  input  logic [ENGINES-1:0]       mbist_done_in,
  output logic [ENGINES-1:0]       mbist_done_out,
  input  logic [ENGINES-1:0]       mbist_fail_in,
  output logic [ENGINES-1:0]       mbist_fail_out,
  input  logic [ENGINES-1:0]       replay_in,
  output logic [ENGINES-1:0]       replay_out,
  input  logic [ENGINES-1:0]       op_issue_in,
  output logic [ENGINES-1:0]       op_issue_out,

  // engine pins
  output logic [PORT_BITS-1:0]     engine_in_data,
  output logic                     engine_in_valid,
  output logic                     engine_in_last,
  input  logic                     engine_in_ready,
  input  logic [PORT_BITS-1:0]     engine_out_data,
  input  logic                     engine_out_valid,
  input  logic                     engine_out_last,
  output logic                     engine_out_ready,
  output logic                     engine_rst_n,
  output logic                     engine_mbist_start,
  input  logic                     engine_busy,
  input  logic                     engine_done,
  input  logic                     engine_sched_valid,
  input  logic                     engine_error,
  input  logic                     engine_mbist_done,
  input  logic                     engine_mbist_fail,
  input  logic                     engine_replay,
  input  logic                     engine_op_issue,
  input  logic [ENGINE_CHAINS-1:0] engine_scan_out,
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  localparam int FIFO_DEPTH = 4;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam logic [2:0] ENGINE_NUMBER = 3'(INDEX);

  // The synchronized reset from the west end is registered once here and passed east, so no
  // reset wire spans more than one station. Every flop of the station resets on this copy.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_in;
  end

  assign rst_n_out = rst_n;

  // clamp flop and clamps
  logic                     clamp_q;
  logic                     clamp_open;
  logic [PORT_BITS-1:0]     out_data_clamped;
  logic                     out_valid_clamped;
  logic                     out_last_clamped;
  logic                     in_ready_clamped;
  logic [7:0]               status_clamped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_q <= 1'b0;
    end else begin
      clamp_q <= clamp_pass_in;
    end
  end

  assign clamp_pass_out = clamp_q;

  // Test mode opens the clamps so that the engine chains shift through them.
  fec_or_cell u_clamp_gate (
    .a(clamp_q),
    .b(test_mode),
    .y(clamp_open)
  );

  fec_clamp #(
    .WIDTH(PORT_BITS + 2)
  ) u_clamp_out (
    .pass(clamp_open),
    .data_in({engine_out_last, engine_out_valid, engine_out_data}),
    .data_out({out_last_clamped, out_valid_clamped, out_data_clamped})
  );

  fec_clamp #(
    .WIDTH(1)
  ) u_clamp_in_ready (
    .pass(clamp_open),
    .data_in(engine_in_ready),
    .data_out(in_ready_clamped)
  );

  fec_clamp #(
    .WIDTH(8)
  ) u_clamp_status (
    .pass(clamp_open),
    .data_in({engine_op_issue, engine_replay, engine_mbist_fail, engine_mbist_done, engine_error,
              engine_sched_valid, engine_done, engine_busy}),
    .data_out(status_clamped)
  );

  fec_clamp #(
    .WIDTH(ENGINE_CHAINS)
  ) u_clamp_scan (
    .pass(clamp_open),
    .data_in(engine_scan_out),
    .data_out(scan_out)
  );

  // engine reset and test start
  logic engine_rst_n_q;
  logic mbist_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_rst_n_q <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      engine_rst_n_q <= engine_rst_n_in;
      mbist_start_q <= mbist_start_in;
    end
  end

  assign engine_rst_n = engine_rst_n_q;
  assign engine_rst_n_out = engine_rst_n_q;
  assign engine_mbist_start = mbist_start_q;
  assign mbist_start_out = mbist_start_q;

  // ingress register stage
  logic                   head_valid;
  logic                   head_ready;
  logic [STREAM_BITS-1:0] head_data;
  logic                   head_last;
  logic                   head_first;
  logic [ENGINES-1:0]     head_mask;

  fec_skid_buffer #(
    .WIDTH(STREAM_BITS + 2 + ENGINES)
  ) u_ingress_stage (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(west_valid),
    .in_ready(west_ready),
    .in_data({west_mask, west_first, west_last, west_data}),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data({head_mask, head_first, head_last, head_data})
  );

  // ingress fork, local and east
  logic local_need;
  logic local_done;
  logic local_fire;
  logic east_need;
  logic east_fire;
  logic head_fire;

  assign local_need = head_valid && head_mask[INDEX] && !local_done;
  assign head_ready = (!local_need || local_fire) && (!east_need || east_fire);
  assign head_fire = head_valid && head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_done <= 1'b0;
    end else if (head_fire) begin
      local_done <= 1'b0;
    end else if (local_fire) begin
      local_done <= 1'b1;
    end
  end

  if (INDEX < ENGINES - 1) begin : g_east
    logic east_done;

    assign east_need = head_valid && |head_mask[ENGINES-1:INDEX+1] && !east_done;
    assign east_fire = east_need && east_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        east_done <= 1'b0;
      end else if (head_fire) begin
        east_done <= 1'b0;
      end else if (east_fire) begin
        east_done <= 1'b1;
      end
    end
  end else begin : g_end
    assign east_need = 1'b0;
    assign east_fire = 1'b0;
  end

  assign east_valid = east_need;
  assign east_data = head_data;
  assign east_last = head_last;
  assign east_first = head_first;
  assign east_mask = head_mask;

  // 256 to 128 bits: a header beat gives its low half, a payload beat both halves
  logic                 upper_half;
  logic                 word_ready;
  logic                 word_send;
  logic                 word_final;
  logic                 word_last;
  logic [PORT_BITS-1:0] word_data;

  assign word_send = local_need && word_ready;
  assign word_final = head_first || upper_half;
  assign word_last = word_final && head_last;
  assign word_data = upper_half ? head_data[STREAM_BITS-1:PORT_BITS] : head_data[PORT_BITS-1:0];
  assign local_fire = word_send && word_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_half <= 1'b0;
    end else if (word_send) begin
      upper_half <= !word_final;
    end
  end

  // The engine's in_ready arrives late in the cycle. It enables only the output register of this
  // buffer and its full flag, and the converter waits on the registered ready instead.
  fec_skid_buffer #(
    .WIDTH(PORT_BITS + 1)
  ) u_engine_input (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(local_need),
    .in_ready(word_ready),
    .in_data({word_last, word_data}),
    .out_valid(engine_in_valid),
    .out_ready(in_ready_clamped),
    .out_data({engine_in_last, engine_in_data})
  );

  // result words from the engine
  logic [PORT_BITS-1:0]    word_q;
  logic                    word_valid_q;
  logic                    word_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_last_q <= 1'b0;
      word_q <= '0;
    end else begin
      word_valid_q <= out_valid_clamped && engine_out_ready;
      word_last_q <= out_last_clamped;
      word_q <= out_data_clamped;
    end
  end

  // result word buffer
  logic [FIFO_DEPTH-1:0][PORT_BITS:0] fifo;
  logic [FIFO_DEPTH-1:0]              read_select;
  logic [FIFO_DEPTH-1:0]              write_select;
  logic [COUNT_BITS-1:0]              count;
  logic [COUNT_BITS-1:0]              count_next;
  logic                               pop;
  logic [PORT_BITS-1:0]               front_word;
  logic                               front_last;
  logic                               front_valid;
  logic [PORT_BITS:0]                 front_entry;

  assign front_valid = count != '0;

  always_comb begin
    front_entry = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      front_entry = front_entry | (fifo[i] & {(PORT_BITS + 1){read_select[i]}});
    end
  end

  assign {front_last, front_word} = front_entry;

  always_comb begin
    count_next = count;
    if (word_valid_q && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !word_valid_q) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= FIFO_DEPTH'(1);
      write_select <= FIFO_DEPTH'(1);
      count <= '0;
      engine_out_ready <= 1'b0;
    end else begin
      count <= count_next;
      engine_out_ready <= 32'(count_next) + 32'(engine_out_ready) + 1 <= FIFO_DEPTH;
      if (word_valid_q) begin
        write_select <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      end
    end
  end

  // Entries load the clamped word in reset as well, so no unknown stays in the buffer.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if ((word_valid_q && write_select[i]) || !rst_n) begin
        fifo[i] <= {word_last_q, word_q};
      end
    end
  end

  // Checks start after the first reset, because a random power-up state can break them before it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // A word that finds the buffer full would be lost.
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(word_valid_q && count == COUNT_BITS'(FIFO_DEPTH) && !pop));
    end
  end

  // 128 to 256 bits: the header word becomes a beat, word pairs become stripes
  logic                   expect_header;
  logic                   low_held;
  logic [PORT_BITS-1:0]   low_word;
  logic                   low_load;
  logic                   local_valid;
  logic                   local_ready;
  logic                   local_send;
  logic [STREAM_BITS-1:0] local_data;
  logic [PORT_BITS-1:0]   header_word;
  logic                   sending;
  logic                   announced;
  logic                   announce;

  assign low_load = front_valid && !expect_header && !low_held;
  assign local_valid = sending && front_valid && (expect_header || low_held);
  assign local_send = local_valid && local_ready;
  assign pop = local_send || low_load;

  always_comb begin
    header_word = front_word;
    header_word[HDR_ENGINE_HI:HDR_ENGINE_LO] = ENGINE_NUMBER;
  end

  assign local_data = expect_header ? {{(STREAM_BITS - PORT_BITS){1'b0}}, header_word} : {front_word, low_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      low_held <= 1'b0;
    end else if (local_send) begin
      expect_header <= front_last;
      low_held <= 1'b0;
    end else if (low_load) begin
      low_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (low_load || !rst_n) begin
      low_word <= front_word;
    end
  end

  // announce a result, then send it once granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      announced <= 1'b0;
    end else if (local_send && front_last) begin
      sending <= 1'b0;
      announced <= 1'b0;
    end else begin
      sending <= sending || grant_in[INDEX];
      announced <= announced || announce;
    end
  end

  assign announce = expect_header && front_valid && !announced && !sending;

  // Each announcement reaches the east end six cycles after it is made, from every station,
  // so the arbiter sees results in the order they became ready.
  logic own_announce_late;

  if (INDEX == 0) begin : g_no_delay
    assign own_announce_late = announce;
  end else begin : g_delay
    logic [INDEX-1:0] announce_delay;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        announce_delay <= '0;
      end else begin
        announce_delay <= (announce_delay << 1) | INDEX'(announce);
      end
    end

    assign own_announce_late = announce_delay[INDEX-1];
  end

  for (genvar k = 0; k <= ENGINES; k++) begin : g_arbitration
    if (k < INDEX || k == ENGINES) begin : g_pass
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          announce_out[k] <= 1'b0;
          grant_out[k] <= 1'b0;
        end else begin
          announce_out[k] <= announce_in[k];
          grant_out[k] <= grant_in[k];
        end
      end
    end else if (k == INDEX) begin : g_own
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          announce_out[k] <= 1'b0;
        end else begin
          announce_out[k] <= own_announce_late;
        end
      end
      assign grant_out[k] = 1'b0;
    end else begin : g_none
      assign announce_out[k] = 1'b0;
      assign grant_out[k] = 1'b0;
    end
  end

  // egress register stage
  logic                   stage_valid;
  logic                   stage_ready;
  logic [STREAM_BITS-1:0] stage_data;
  logic                   stage_last;

  assign stage_valid = sending ? local_valid : upstream_valid;
  assign stage_data = sending ? local_data : upstream_data;
  assign stage_last = sending ? front_last : upstream_last;
  assign local_ready = stage_ready && sending;
  assign upstream_ready = stage_ready && !sending;

  // A result streams at one stripe every two cycles, so a one-entry stage keeps up with it.
  fec_pipe_register #(
    .WIDTH(STREAM_BITS + 1)
  ) u_egress_stage (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(stage_valid),
    .in_ready(stage_ready),
    .in_data({stage_last, stage_data}),
    .out_valid(downstream_valid),
    .out_ready(downstream_ready),
    .out_data({downstream_last, downstream_data})
  );

  // status toward the west
  for (genvar k = 0; k < ENGINES; k++) begin : g_status
    if (k > INDEX) begin : g_pass
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          busy_out[k] <= 1'b0;
          done_out[k] <= 1'b0;
          sched_valid_out[k] <= 1'b0;
          error_out[k] <= 1'b0;
          mbist_done_out[k] <= 1'b0;
          mbist_fail_out[k] <= 1'b0;
          replay_out[k] <= 1'b0;
          op_issue_out[k] <= 1'b0;
        end else begin
          busy_out[k] <= busy_in[k];
          done_out[k] <= done_in[k];
          sched_valid_out[k] <= sched_valid_in[k];
          error_out[k] <= error_in[k];
          mbist_done_out[k] <= mbist_done_in[k];
          mbist_fail_out[k] <= mbist_fail_in[k];
          replay_out[k] <= replay_in[k];
          op_issue_out[k] <= op_issue_in[k];
        end
      end
    end else if (k == INDEX) begin : g_own
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          busy_out[k] <= 1'b0;
          done_out[k] <= 1'b0;
          sched_valid_out[k] <= 1'b0;
          error_out[k] <= 1'b0;
          mbist_done_out[k] <= 1'b0;
          mbist_fail_out[k] <= 1'b0;
          replay_out[k] <= 1'b0;
          op_issue_out[k] <= 1'b0;
        end else begin
          {op_issue_out[k], replay_out[k], mbist_fail_out[k], mbist_done_out[k], error_out[k],
           sched_valid_out[k], done_out[k], busy_out[k]} <= status_clamped;
        end
      end
    end else begin : g_none
      assign busy_out[k] = 1'b0;
      assign done_out[k] = 1'b0;
      assign sched_valid_out[k] = 1'b0;
      assign error_out[k] = 1'b0;
      assign mbist_done_out[k] = 1'b0;
      assign mbist_fail_out[k] = 1'b0;
      assign replay_out[k] = 1'b0;
      assign op_issue_out[k] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_done_out <= 1'b0;
    end else begin
      egress_done_out <= egress_done_in;
    end
  end

endmodule
