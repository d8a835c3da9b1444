// AXI4-Stream slave and result scoreboard of the testbench, for the egress port
`timescale 1ns / 1ps
module fec_tb_stream_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         powered,
  input  logic [255:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready
);

  import fec_pkg::*;
  import fec_tb_pkg::*;

  localparam int SLOTS = 64;

  // expected results, one slot for each block in flight
  logic slot_used[SLOTS];
  logic [15:0] slot_tag[SLOTS];
  logic [3:0] slot_status[SLOTS];
  int slot_kprime[SLOTS];
  int slot_count[SLOTS];
  logic [7:0] slot_sources[SLOTS];
  logic [255:0] slot_data[SLOTS][MAX_ROWS];
  logic slot_gap_rule[SLOTS];
  int tag_slot[int];
  int pending = 0;

  // tready pattern
  int ready_percent = 100;
  int long_stall_per_mille = 0;
  int long_stall_cycles = 400;
  int stall_left = 0;
  logic hold_off = 0;

  // long stalls inside result packets
  int packet_stall_percent = 0;
  int packet_stall_min = 200;
  int packet_stall_max = 600;
  int packet_stall_skip = -1;
  int packet_stall_at = -1;
  int packet_stall_left = 0;
  int packet_stall_length = 0;
  int packet_stall_valid = 0;
  int packet_stall_source = 0;
  logic packet_stall_on = 0;
  longint packet_stalls[8];
  longint packet_stall_cycles[8];

  // receive state
  logic in_packet = 0;
  int current_slot = -1;
  int stripe_index = 0;
  int mismatches = 0;
  logic [255:0] last_data = '0;
  logic last_last = 0;
  logic last_valid = 0;
  logic last_ready = 0;
  logic [15:0] reset_history = '0;

  // results
  longint cycle = 0;
  longint packets_done = 0;
  longint stripes_done = 0;
  longint status_count[4];
  longint source_count[8];
  longint first_beat_cycle = -1;
  longint last_packet_cycle = -1;
  logic [15:0] done_tags[$];
  int done_source[int];
  int done_status[int];
  int current_source = 0;

  // port rules, each counted where it applies
  longint valid_held_checks = 0;
  longint valid_held_fails = 0;
  longint payload_stable_checks = 0;
  longint payload_stable_fails = 0;
  longint stripe_order_checks = 0;
  longint stripe_order_fails = 0;
  longint packet_length_checks = 0;
  longint packet_length_fails = 0;
  longint packet_once_checks = 0;
  longint packet_once_fails = 0;
  longint reset_idle_checks = 0;
  longint reset_idle_fails = 0;
  longint unpowered_idle_checks = 0;
  longint unpowered_idle_fails = 0;
  longint known_checks = 0;
  longint known_fails = 0;
  longint stripe_gap_checks = 0;
  longint stripe_gap_fails = 0;

  // stripe_gap state of the packet on the port
  logic gap_watch = 0;
  longint gap_beat_cycle = 0;
  logic [15:0] gap_tag = '0;
  int gap_checked[int];

  int errors = 0;
  string first_error = "";
  realtime first_time = 0;
  logic quiet = 0;
  logic checks_on = 0;

  initial begin
    tready = 0;
    for (int slot = 0; slot < SLOTS; slot++) slot_used[slot] = 0;
    for (int code = 0; code < 4; code++) status_count[code] = 0;
    for (int source = 0; source < 8; source++) begin
      source_count[source] = 0;
      packet_stalls[source] = 0;
      packet_stall_cycles[source] = 0;
    end
  end

  task automatic error(string message);
    if (quiet) return;
    errors++;
    if (first_error == "") begin
      first_error = $sformatf("%0.3f ns: %s", $realtime, message);
      first_time = $realtime;
    end
    $display("%0.3f ns egress error: %s", $realtime, message);
  endtask

  function automatic int free_slot();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!slot_used[slot]) return slot;
    end
    return -1;
  endfunction

  function automatic bit tag_in_flight(logic [15:0] tag);
    return tag_slot.exists(int'(tag));
  endfunction

  // Opens a slot; the caller fills slot_data before the block is sent.
  function automatic int expect_result(logic [15:0] tag, logic [3:0] status, int kprime, int count,
                                       logic [7:0] sources);
    int slot;
    slot = free_slot();
    if (slot < 0) return -1;
    slot_used[slot] = 1;
    slot_tag[slot] = tag;
    slot_status[slot] = status;
    slot_kprime[slot] = kprime;
    slot_count[slot] = count;
    slot_sources[slot] = sources;
    slot_gap_rule[slot] = 0;
    tag_slot[int'(tag)] = slot;
    pending++;
    return slot;
  endfunction

  // Forgets every expected result, as the host does after rst_n.
  task automatic clear_all();
    for (int slot = 0; slot < SLOTS; slot++) slot_used[slot] = 0;
    tag_slot.delete();
    pending = 0;
    in_packet = 0;
    current_slot = -1;
    packet_stall_at = -1;
    packet_stall_on = 0;
    gap_watch = 0;
  endtask

  task automatic close_slot(int slot);
    slot_used[slot] = 0;
    tag_slot.delete(int'(slot_tag[slot]));
    pending--;
  endtask

  task automatic take_header(logic [255:0] beat, logic last);
    logic [15:0] tag;
    logic [2:0] source;
    int slot;
    logic [255:0] expected;
    tag = beat[HDR_TAG_HI:HDR_TAG_LO];
    source = beat[HDR_ENGINE_HI:HDR_ENGINE_LO];
    if (beat[HDR_TYPE_HI:HDR_TYPE_LO] != PKT_RESULT) begin
      error($sformatf("egress packet of type %0d, header %h", beat[HDR_TYPE_HI:HDR_TYPE_LO], beat[127:0]));
    end
    packet_once_checks++;
    if (!tag_slot.exists(int'(tag))) begin
      packet_once_fails++;
      if (delivered_recently(tag)) begin
        error($sformatf("packet_once: result with tag %h arrived twice, header %h", tag, beat[127:0]));
      end else begin
        error($sformatf("packet_once: result with tag %h that no block in flight has, header %h", tag,
                        beat[127:0]));
      end
      in_packet = !last;
      current_slot = -1;
      return;
    end
    slot = tag_slot[int'(tag)];
    expected = result_header(slot_status[slot], source, slot_kprime[slot], slot_count[slot], tag);
    if (beat !== expected) begin
      error($sformatf("tag %h: header %h, expected %h", tag, beat[127:0], expected[127:0]));
    end else if (!slot_sources[slot][source]) begin
      error($sformatf("tag %h came from source %0d, allowed %b", tag, source, slot_sources[slot]));
    end
    if (last != (slot_count[slot] == 0)) begin
      packet_length_fails++;
      error($sformatf("packet_length: tag %h: tlast %b on the header of a packet of %0d stripes", tag, last,
                      slot_count[slot]));
    end
    current_slot = slot;
    current_source = int'(source);
    packet_stall_at = -1;
    if (packet_stall_percent > 0 && slot_count[slot] > 0 && int'(source) != packet_stall_skip &&
        $urandom_range(99) < packet_stall_percent) begin
      packet_stall_at = $urandom_range(slot_count[slot] - 1);
    end
    stripe_index = 0;
    mismatches = 0;
    done_source[int'(tag)] = int'(source);
    done_status[int'(tag)] = int'(beat[HDR_STATUS_HI:HDR_STATUS_LO]);
    source_count[source]++;
    if (last) finish_packet();
    else in_packet = 1;
  endtask

  // packets whose last beat arrived within the last window cycles
  longint end_cycles[$];

  function automatic int recent_ends(longint window);
    int count;
    count = 0;
    foreach (end_cycles[index]) begin
      if (end_cycles[index] > cycle - window) count++;
    end
    return count;
  endfunction

  function automatic string missing_tags();
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_used[slot] && shown < 8) begin
        text = {text, $sformatf(" %h", slot_tag[slot])};
        shown++;
      end
    end
    return text;
  endfunction

  function automatic bit delivered_recently(logic [15:0] tag);
    for (int index = done_tags.size() - 1; index >= 0 && index >= done_tags.size() - 64; index--) begin
      if (done_tags[index] == tag) return 1;
    end
    return 0;
  endfunction

  // Names the expected stripe of this packet that a wrong beat equals, if any.
  function automatic string match_note(int slot, logic [255:0] beat);
    for (int index = 0; index < slot_count[slot]; index++) begin
      if (beat === slot_data[slot][index]) return $sformatf(", which is stripe %0d", index);
    end
    return "";
  endfunction

  task automatic finish_packet();
    int slot;
    slot = current_slot;
    in_packet = 0;
    if (slot < 0) return;
    packet_length_checks++;
    if (mismatches > 0) begin
      error($sformatf("stripe_order: tag %h: %0d of %0d stripes differ", slot_tag[slot], mismatches,
                      slot_count[slot]));
    end
    status_count[slot_status[slot] & 3]++;
    packets_done++;
    last_packet_cycle = cycle;
    end_cycles.push_back(cycle);
    if (end_cycles.size() > 64) void'(end_cycles.pop_front());
    done_tags.push_back(slot_tag[slot]);
    close_slot(slot);
    current_slot = -1;
  endtask

  task automatic take_stripe(logic [255:0] beat, logic last);
    int slot;
    slot = current_slot;
    stripes_done++;
    if (slot < 0) begin
      if (last) in_packet = 0;
      return;
    end
    stripe_order_checks++;
    if (stripe_index >= slot_count[slot]) begin
      packet_length_fails++;
      error($sformatf("packet_length: tag %h: stripe %0d beyond the count %0d", slot_tag[slot], stripe_index,
                      slot_count[slot]));
    end else if (beat !== slot_data[slot][stripe_index]) begin
      stripe_order_fails++;
      if (mismatches == 0) begin
        error($sformatf("stripe_order: tag %h stripe %0d of %0d: got %h expected %h%s", slot_tag[slot],
                        stripe_index, slot_count[slot], beat[63:0], slot_data[slot][stripe_index][63:0],
                        match_note(slot, beat)));
      end
      mismatches++;
    end
    stripe_index++;
    if (last) begin
      if (stripe_index != slot_count[slot]) begin
        packet_length_fails++;
        error($sformatf("packet_length: tag %h: tlast after %0d of %0d stripes", slot_tag[slot], stripe_index,
                        slot_count[slot]));
      end
      finish_packet();
    end else if (stripe_index >= slot_count[slot]) begin
      if (stripe_index == slot_count[slot]) begin
        packet_length_fails++;
        error($sformatf("packet_length: tag %h: no tlast on the last stripe", slot_tag[slot]));
      end
    end
  endtask

  // A packet is watched from its header when its schedule has every EMIT after its last row
  // operation and the header was not held at the port. Watching stops at the first cycle with tready
  // at 0, because the restart after a stall is not bound by the rate.
  task automatic gap_start(logic header_held);
    gap_watch = in_packet && current_slot >= 0 && slot_gap_rule[current_slot] && !header_held;
    if (!gap_watch) return;
    gap_beat_cycle = cycle;
    gap_tag = slot_tag[current_slot];
    gap_checked[int'(gap_tag)] = 0;
  endtask

  task automatic gap_check(logic last);
    if (!gap_watch) return;
    stripe_gap_checks++;
    gap_checked[int'(gap_tag)]++;
    if (cycle - gap_beat_cycle > 2) begin
      stripe_gap_fails++;
      error($sformatf("stripe_gap: tag %h stripe %0d came %0d cycles after the beat before it, with m_axis_tready at 1",
                      gap_tag, stripe_index - 1, cycle - gap_beat_cycle));
    end
    gap_beat_cycle = cycle;
    if (last) gap_watch = 0;
  endtask

  always @(posedge clk) begin
    logic in_reset;
    logic header_held;
    cycle++;
    in_reset = reset_history[13:0] != 14'h3FFF || !rst_n;

    // port rules
    // From an unknown start state the reset needs eleven cycles to reach the east end.
    if (checks_on && (!in_reset || reset_history[10:0] == 11'h0)) begin
      known_checks++;
      if ($isunknown(tvalid) || (tvalid && $isunknown({tdata, tlast}))) begin
        known_fails++;
        error("egress_known: unknown value on the egress port");
      end
    end
    if (checks_on) begin

      // The reset reaches the east end up to ten cycles after rst_n falls.
      if (!reset_history[10]) begin
        reset_idle_checks++;
        if (tvalid !== 1'b0) begin
          reset_idle_fails++;
          error("reset_idle: m_axis_tvalid is 1 eleven cycles after rst_n was low");
        end
      end
      if (!powered && !in_reset) begin
        unpowered_idle_checks++;
        if (tvalid !== 1'b0) begin
          unpowered_idle_fails++;
          error("unpowered_idle: m_axis_tvalid is 1 while VDDS is not acknowledged");
        end
      end

      // A beat offered and not taken must stay offered, unchanged, until it is taken.
      if (last_valid && !last_ready && !in_reset) begin
        valid_held_checks++;
        payload_stable_checks++;
        if (tvalid !== 1'b1) begin
          valid_held_fails++;
          error("valid_held: m_axis_tvalid dropped before its beat was taken");
        end else if (tdata !== last_data || tlast !== last_last) begin
          payload_stable_fails++;
          error($sformatf("payload_stable: m_axis_%s changed while stalled", tlast !== last_last ? "tlast" : "tdata"));
        end
      end
    end
    reset_history = {reset_history[14:0], rst_n};

    // The host discards a packet cut by rst_n.
    if (reset_history[1:0] == 2'b00) begin
      in_packet = 0;
      current_slot = -1;
    end

    if (checks_on && tvalid === 1'b1 && tready && !in_reset) begin
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      if (!in_packet) begin
        header_held = last_valid && !last_ready;
        take_header(tdata, tlast);
        gap_start(header_held);
      end else begin
        take_stripe(tdata, tlast);
        gap_check(tlast);
      end
    end else if (tready !== 1'b1 || in_reset) begin
      gap_watch = 0;
    end
    if (packet_stall_on && tvalid === 1'b1) packet_stall_valid++;
    last_valid = tvalid === 1'b1;
    last_ready = tready;
    last_data = tdata;
    last_last = tlast;
  end

  // A long stall inside a packet counts for its engine once it has held a waiting beat for at least
  // half of its length, so that the engine's EMITs are really held back.
  task automatic end_packet_stall();
    if (packet_stall_on && packet_stall_valid >= packet_stall_length / 2) begin
      packet_stalls[packet_stall_source]++;
      packet_stall_cycles[packet_stall_source] += packet_stall_length;
    end
    packet_stall_on = 0;
  endtask

  // tready pattern, changed on the falling edge
  always @(negedge clk) begin
    if (packet_stall_on && !in_packet) packet_stall_on = 0;
    if (hold_off) begin
      tready = 0;
    end else if (packet_stall_left > 0) begin
      packet_stall_left--;
      tready = 0;
      if (packet_stall_left == 0) end_packet_stall();
    end else if (in_packet && current_slot >= 0 && packet_stall_at >= 0 && stripe_index == packet_stall_at) begin
      packet_stall_at = -1;
      packet_stall_length = packet_stall_min + $urandom_range(packet_stall_max - packet_stall_min);
      packet_stall_left = packet_stall_length - 1;
      packet_stall_valid = 0;
      packet_stall_source = current_source;
      packet_stall_on = 1;
      tready = 0;
    end else if (stall_left > 0) begin
      stall_left--;
      tready = 0;
    end else if (long_stall_per_mille > 0 && $urandom_range(999) < long_stall_per_mille) begin
      stall_left = $urandom_range(long_stall_cycles);
      tready = 0;
    end else begin
      tready = ready_percent >= 100 || $urandom_range(99) < ready_percent;
    end
  end

  // Prints every port rule with the times it was checked and failed.
  task automatic report();
    $display("assertion valid_held: %0d checked, %0d failed", valid_held_checks, valid_held_fails);
    $display("assertion payload_stable: %0d checked, %0d failed", payload_stable_checks, payload_stable_fails);
    $display("assertion stripe_order: %0d checked, %0d failed", stripe_order_checks, stripe_order_fails);
    $display("assertion packet_length: %0d checked, %0d failed", packet_length_checks, packet_length_fails);
    $display("assertion packet_once: %0d checked, %0d failed", packet_once_checks, packet_once_fails);
    $display("assertion packet_arrives: %0d delivered, %0d missing", packets_done, pending);
    $display("assertion egress_reset_idle: %0d checked, %0d failed", reset_idle_checks, reset_idle_fails);
    $display("assertion egress_unpowered_idle: %0d checked, %0d failed", unpowered_idle_checks,
             unpowered_idle_fails);
    $display("assertion egress_known: %0d checked, %0d failed", known_checks, known_fails);
    $display("assertion stripe_gap: %0d checked, %0d failed", stripe_gap_checks, stripe_gap_fails);
  endtask

endmodule
