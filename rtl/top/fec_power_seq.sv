// Power sequencer for the switched engine supply. It walks the engines through
// request, reset, release and clamp release on power-up, and through stop,
// clamp, reset and release of the request on power-down or ahead of MBIST.
// After rst_n it waits in DOWN_WAIT for the acknowledge to fall and then powers
// up on its own, so every core reset cycles VDDS.
module fec_power_seq
  import fec_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                pmu_vdds_ack,
  input  logic                cmd_power_down,
  input  logic                cmd_power_up,
  input  logic                cmd_mbist_start,
  input  logic                dispatcher_stopped,
  input  logic                engines_idle,
  input  logic [ENGINES-1:0]  mbist_done,
  input  logic [ENGINES-1:0]  mbist_fail,
  output logic                pmu_vdds_req,
  output logic                stop_dealing,
  output logic                clamp_pass,
  output logic                engine_rst_n,
  output logic                mbist_start,
  output logic                invalidate_schedules,
  output logic                mbist_running,
  output logic                mbist_clearing,
  output logic [3:0]          seq_state,
  output logic                vdds_req,
  output logic                vdds_ack_sync
);

  localparam logic [3:0] OFF = 4'd0;
  localparam logic [3:0] UP_WAIT = 4'd1;
  localparam logic [3:0] UP_RESET = 4'd2;
  localparam logic [3:0] UP_RELEASE = 4'd3;
  localparam logic [3:0] RUN = 4'd4;
  localparam logic [3:0] STOP = 4'd5;
  localparam logic [3:0] MBIST = 4'd6;
  localparam logic [3:0] DOWN_CLAMP = 4'd7;
  localparam logic [3:0] DOWN_WAIT = 4'd8;

  localparam int COUNT_BITS = $clog2(ROUND_TRIP_CYCLES);
  localparam logic [COUNT_BITS-1:0] RESET_LAST = COUNT_BITS'(ENGINE_RESET_CYCLES - 1);
  localparam logic [COUNT_BITS-1:0] ROUND_TRIP_LAST = COUNT_BITS'(ROUND_TRIP_CYCLES - 1);

  fec_sync u_ack_sync (
    .clk(clk),
    .d  (pmu_vdds_ack),
    .q  (vdds_ack_sync)
  );

  logic [3:0]            state;
  logic [3:0]            next_state;
  logic [COUNT_BITS-1:0] count;
  logic                  count_done;
  logic                  settled;
  logic                  test_after_stop;
  logic                  test_next;
  logic                  power_up_pending;

  assign count_done = (count == ROUND_TRIP_LAST);
  assign settled = dispatcher_stopped && engines_idle;
  assign test_next = (state == RUN) ? !cmd_power_down : test_after_stop;

  // mbist_fail is reported through the registers and takes no part in sequencing
  always_comb begin
    next_state = state;
    case (state)
      OFF: begin
        if (cmd_power_up) begin
          next_state = UP_WAIT;
        end
      end
      UP_WAIT: begin
        if (vdds_ack_sync) begin
          next_state = UP_RESET;
        end
      end
      UP_RESET: begin
        if (count == RESET_LAST) begin
          next_state = UP_RELEASE;
        end
      end
      UP_RELEASE: begin
        if (count_done) begin
          next_state = RUN;
        end
      end
      RUN: begin
        if (cmd_power_down || cmd_mbist_start) begin
          next_state = STOP;
        end
      end
      STOP: begin
        if (settled && count_done) begin
          next_state = test_after_stop ? MBIST : DOWN_CLAMP;
        end
      end
      MBIST: begin
        if (count_done && (&mbist_done)) begin
          next_state = RUN;
        end
      end
      DOWN_CLAMP: begin
        if (count_done) begin
          next_state = DOWN_WAIT;
        end
      end
      DOWN_WAIT: begin
        if (!vdds_ack_sync) begin
          next_state = power_up_pending ? UP_WAIT : OFF;
        end
      end
      default: begin
        next_state = DOWN_WAIT;
      end
    endcase
  end

  // state, dwell counter and the two reason flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DOWN_WAIT;
      count <= '0;
      test_after_stop <= 1'b0;
      power_up_pending <= 1'b1;
    end else begin
      state <= next_state;
      if (next_state != state || (state == STOP && !settled)) begin
        count <= '0;
      end else if (!count_done) begin
        count <= count + 1'b1;
      end
      test_after_stop <= test_next;
      if (state == DOWN_WAIT && !vdds_ack_sync) begin
        power_up_pending <= 1'b0;
      end
    end
  end

  // outputs registered from the next state
  logic request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      clamp_pass <= 1'b0;
      engine_rst_n <= 1'b0;
      stop_dealing <= 1'b1;
      mbist_running <= 1'b0;
      mbist_start <= 1'b0;
      invalidate_schedules <= 1'b0;
    end else begin
      request <= (next_state != OFF) && (next_state != DOWN_WAIT);
      clamp_pass <= (next_state == RUN) || (next_state == STOP) || (next_state == MBIST);
      engine_rst_n <= (next_state == UP_RELEASE) || (next_state == RUN) || (next_state == STOP) || (next_state == MBIST);
      stop_dealing <= (next_state != RUN);
      mbist_running <= (next_state == MBIST) || ((next_state == STOP) && test_next);
      mbist_start <= (state == STOP) && (next_state == MBIST);
      invalidate_schedules <= (state != RUN) && (next_state == RUN);
    end
  end

  // An engine clears its MBIST done and fail bits only when the start reaches it, and the far
  // engines' clear is back at the west end within the round trip. Until then the registers must
  // not show those bits, because they still belong to the previous test.
  assign mbist_clearing = ((state == STOP) && test_after_stop) || ((state == MBIST) && !count_done);

  assign seq_state = state;
  assign vdds_req = request;

  // test mode holds the supply request up, so scan shifting never drops VDDS
  fec_or_cell u_request_or (
    .a(request),
    .b(test_mode),
    .y(pmu_vdds_req)
  );

endmodule
