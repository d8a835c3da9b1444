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
  int tag_slot[int];
  int pending = 0;

  // tready pattern
  int ready_percent = 100;
  int long_stall_per_mille = 0;
  int long_stall_cycles = 400;
  int stall_left = 0;
  logic hold_off = 0;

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

  int errors = 0;
  string first_error = "";
  realtime first_time = 0;
  logic quiet = 0;
  logic checks_on = 0;

  initial begin
    tready = 0;
    for (int slot = 0; slot < SLOTS; slot++) slot_used[slot] = 0;
    for (int code = 0; code < 4; code++) status_count[code] = 0;
    for (int source = 0; source < 8; source++) source_count[source] = 0;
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
    if (!tag_slot.exists(int'(tag))) begin
      error($sformatf("result with tag %h that no block in flight has, header %h", tag, beat[127:0]));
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
      error($sformatf("tag %h: tlast %b on the header of a packet of %0d stripes", tag, last,
                      slot_count[slot]));
    end
    current_slot = slot;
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

  task automatic finish_packet();
    int slot;
    slot = current_slot;
    in_packet = 0;
    if (slot < 0) return;
    if (mismatches > 0) begin
      error($sformatf("tag %h: %0d of %0d stripes differ", slot_tag[slot], mismatches, slot_count[slot]));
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
    if (stripe_index >= slot_count[slot]) begin
      error($sformatf("tag %h: stripe %0d beyond the count %0d", slot_tag[slot], stripe_index,
                      slot_count[slot]));
    end else if (beat !== slot_data[slot][stripe_index]) begin
      if (mismatches == 0) begin
        error($sformatf("tag %h stripe %0d of %0d: got %h expected %h", slot_tag[slot], stripe_index,
                        slot_count[slot], beat[63:0], slot_data[slot][stripe_index][63:0]));
      end
      mismatches++;
    end
    stripe_index++;
    if (last) begin
      if (stripe_index != slot_count[slot]) begin
        error($sformatf("tag %h: tlast after %0d of %0d stripes", slot_tag[slot], stripe_index,
                        slot_count[slot]));
      end
      finish_packet();
    end else if (stripe_index >= slot_count[slot]) begin
      if (stripe_index == slot_count[slot]) begin
        error($sformatf("tag %h: no tlast on the last stripe", slot_tag[slot]));
      end
    end
  endtask

  always @(posedge clk) begin
    logic in_reset;
    cycle++;
    in_reset = reset_history[13:0] != 14'h3FFF || !rst_n;

    // protocol
    if (checks_on) begin
      if ($isunknown(tvalid) || (tvalid && $isunknown({tdata, tlast}))) begin
        error("unknown value on the egress port");
      end
      // The reset reaches the east end up to ten cycles after rst_n falls.
      if (!reset_history[10] && tvalid !== 1'b0) begin
        error("m_axis_tvalid is 1 eleven cycles after rst_n was low");
      end
      if (!powered && !in_reset && tvalid !== 1'b0) begin
        error("m_axis_tvalid is 1 while VDDS is not acknowledged");
      end
      if (last_valid && !last_ready && !in_reset) begin
        if (tvalid !== 1'b1) error("m_axis_tvalid dropped before its beat was taken");
        else if (tdata !== last_data || tlast !== last_last) error("m_axis_tdata changed while stalled");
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
      if (!in_packet) take_header(tdata, tlast);
      else take_stripe(tdata, tlast);
    end
    last_valid = tvalid === 1'b1;
    last_ready = tready;
    last_data = tdata;
    last_last = tlast;
  end

  // tready pattern, changed on the falling edge
  always @(negedge clk) begin
    if (hold_off) begin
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

endmodule
