// Dispatcher with its engine scoreboard and outstanding-packet count.
// A header waits at the head of the ingress port while the scoreboard is compared with it, one
// cycle for the K' match and one for the decision. The packet is then forwarded whole to the
// spine with a destination mask, or consumed. Busy bits are set here and cleared only by the
// engines' done events, so the decision never rests on status that is still on its way west.
module fec_dispatcher
  import fec_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         beat_valid,
  output logic                         beat_ready,
  input  logic [STREAM_BITS-1:0]       beat_data,
  input  logic                         beat_last,
  input  logic                         beat_first,
  input  logic                         header_valid,
  input  logic [3:0]                   header_type,
  input  logic [15:0]                  header_kprime,
  input  logic [ENGINES-1:0]           header_mask,
  input  logic [15:0]                  header_tag,

  output logic                         spine_valid,
  input  logic                         spine_ready,
  output logic [STREAM_BITS-1:0]       spine_data,
  output logic                         spine_last,
  output logic                         spine_first,
  output logic [ENGINES-1:0]           spine_mask,

  input  logic                         stop_dealing,
  input  logic                         invalidate_schedules,
  input  logic [ENGINES-1:0]           engine_done,
  input  logic [ENGINES-1:0]           engine_busy,
  input  logic                         egress_done,
  output logic                         dispatcher_stopped,
  output logic                         engines_idle,

  output logic                         error_push,
  output logic [15:0]                  error_tag,
  output logic [15:0]                  error_kprime,
  input  logic                         error_room,

  output logic [ENGINES-1:0]           sb_busy,
  output logic [ENGINES-1:0]           sb_valid,
  output logic [ENGINES-1:0][15:0]     sb_kprime,
  output logic [7:0]                   outstanding,
  output logic                         drop_event,
  output logic [15:0]                  drop_tag,
  output logic [15:0]                  drop_kprime,
  output logic [ENGINES-1:0]           deal_event
);

  typedef enum logic [1:0] {
    WAIT_HEADER,
    DECIDE,
    FORWARD,
    DROP
  } state_t;

  state_t state;
  state_t state_next;

  logic [ENGINES-1:0] match_q;
  logic [ENGINES-1:0] dest_q;
  logic [ENGINES-1:0] held;
  logic [ENGINES-1:0] candidates;
  logic [ENGINES-1:0] lowest;
  logic               is_load;
  logic               is_block;
  logic               send_load;
  logic               send_block;
  logic               drop_block;
  logic               drop_other;
  logic               beat_fire;

  // K' match, one cycle ahead of the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        match_q[e] <= sb_kprime[e] == header_kprime;
      end
    end
  end

  // decision
  assign is_load = header_type == PKT_LOAD;
  assign is_block = header_type == PKT_BLOCK;
  assign held = match_q & sb_valid;
  assign candidates = held & ~sb_busy;
  assign lowest = candidates & (~candidates + 1'b1);

  always_comb begin
    send_load = 1'b0;
    send_block = 1'b0;
    drop_block = 1'b0;
    drop_other = 1'b0;
    if (state == DECIDE && !stop_dealing && !invalidate_schedules) begin
      if (is_load) begin
        if (header_mask == '0) begin
          drop_other = 1'b1;
        end else if ((header_mask & sb_busy) == '0) begin
          send_load = 1'b1;
        end
      end else if (is_block) begin
        if (candidates != '0) begin
          send_block = 1'b1;
        end else if (held == '0 && error_room) begin
          drop_block = 1'b1;
        end
      end else begin
        drop_other = 1'b1;
      end
    end
  end

  assign beat_fire = beat_valid && beat_ready;

  always_comb begin
    state_next = state;
    case (state)
      WAIT_HEADER: begin
        if (beat_valid && beat_first && header_valid) begin
          state_next = DECIDE;
        end
      end
      DECIDE: begin
        if (send_load || send_block) begin
          state_next = FORWARD;
        end else if (drop_block || drop_other) begin
          state_next = DROP;
        end
      end
      default: begin
        if (beat_fire && beat_last) begin
          state_next = WAIT_HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_HEADER;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dest_q <= '0;
    end else if (send_load) begin
      dest_q <= header_mask;
    end else if (send_block) begin
      dest_q <= lowest;
    end
  end

  // spine output
  assign spine_valid = beat_valid && state == FORWARD;
  assign spine_data = beat_data;
  assign spine_last = beat_last;
  assign spine_first = beat_first;
  assign spine_mask = dest_q;
  assign beat_ready = (state == FORWARD && spine_ready) || state == DROP;

  // scoreboard
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_busy <= '0;
      sb_valid <= '0;
    end else begin
      sb_busy <= (sb_busy & ~engine_done) | (send_load ? header_mask : '0) | (send_block ? lowest : '0);
      if (send_load) begin
        sb_valid <= (invalidate_schedules ? '0 : sb_valid) | header_mask;
      end else if (invalidate_schedules) begin
        sb_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_kprime <= '0;
    end else if (send_load) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (header_mask[e]) begin
          sb_kprime[e] <= header_kprime;
        end
      end
    end
  end

  // outstanding packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if ((send_block || drop_block) && !egress_done) begin
      outstanding <= outstanding + 1'b1;
    end else if (egress_done && !(send_block || drop_block)) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  // error packets and register events
  assign error_push = drop_block;
  assign error_tag = header_tag;
  assign error_kprime = header_kprime;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
      deal_event <= '0;
      drop_tag <= '0;
      drop_kprime <= '0;
    end else begin
      drop_event <= drop_block;
      deal_event <= send_block ? lowest : '0;
      if (drop_block) begin
        drop_tag <= header_tag;
        drop_kprime <= header_kprime;
      end
    end
  end

  // power sequencer handshake
  logic scoreboard_idle;
  logic status_idle;
  logic count_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatcher_stopped <= 1'b0;
    end else begin
      dispatcher_stopped <= stop_dealing && (state == WAIT_HEADER || state == DECIDE);
    end
  end

  // engines_idle is built in two register stages to keep the wide AND off the heavily loaded
  // count. The extra cycle of lag is harmless, because the sequencer needs engines_idle held for a
  // whole round trip before it leaves STOP.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scoreboard_idle <= 1'b0;
      status_idle <= 1'b0;
      count_zero <= 1'b0;
      engines_idle <= 1'b0;
    end else begin
      scoreboard_idle <= sb_busy == '0;
      status_idle <= engine_busy == '0;
      count_zero <= outstanding == '0;
      engines_idle <= scoreboard_idle && status_idle && count_zero;
    end
  end

endmodule
