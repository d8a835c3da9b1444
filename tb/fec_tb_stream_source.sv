// AXI4-Stream master of the testbench, for the ingress port
`timescale 1ns / 1ps
module fec_tb_stream_source (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         powered,
  output logic [255:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  input  logic         tready
);

  logic [255:0] queue_data[$];
  logic queue_last[$];

  int gap_percent = 0;
  int long_gap_percent = 0;
  int long_gap_cycles = 200;
  int gap_left = 0;
  logic hold = 0;
  logic flush = 0;

  longint cycle = 0;
  longint beats_taken = 0;
  longint beats_unpowered = 0;
  longint packets_taken = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  longint last_packet_cycle = -1;
  logic in_packet = 0;
  logic taken = 0;

  int errors = 0;
  string first_error = "";
  realtime first_time = 0;
  logic quiet = 0;
  logic checks_on = 0;
  logic [3:0] reset_history = '0;
  longint ready_reset_checks = 0;
  longint ready_reset_fails = 0;
  longint ready_known_checks = 0;
  longint ready_known_fails = 0;

  initial begin
    tdata = '0;
    tvalid = 0;
    tlast = 0;
  end

  task automatic error(string message);
    if (quiet) return;
    errors++;
    if (first_error == "") begin
      first_error = $sformatf("%0.3f ns: %s", $realtime, message);
      first_time = $realtime;
    end
    $display("%0.3f ns ingress error: %s", $realtime, message);
  endtask

  task automatic push(logic [255:0] data, logic last);
    queue_data.push_back(data);
    queue_last.push_back(last);
  endtask

  function automatic bit idle();
    return queue_data.size() == 0 && !tvalid;
  endfunction

  // Drops every queued beat; the packet in progress is left cut.
  task automatic drop_all();
    flush = 1;
    @(negedge clk);
    @(negedge clk);
    flush = 0;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (checks_on && reset_history[2:0] == 3'b000) begin
      ready_reset_checks++;
      if (tready !== 1'b0) begin
        ready_reset_fails++;
        error("ingress_reset: s_axis_tready is 1 while rst_n is low");
      end
    end
    // The synchronizer needs three edges of a reset before tready is known.
    if (checks_on && ((rst_n && reset_history[2:0] == 3'b111) || reset_history[2:0] == 3'b000)) begin
      ready_known_checks++;
      if ($isunknown(tready)) begin
        ready_known_fails++;
        error("ingress_known: s_axis_tready is unknown");
      end
    end
    reset_history = {reset_history[2:0], rst_n};
    if (tvalid && tready === 1'b1) begin
      if (queue_data.size() > 0) begin
        void'(queue_data.pop_front());
        void'(queue_last.pop_front());
      end
      beats_taken++;
      if (!powered) beats_unpowered++;
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      if (tlast) begin
        packets_taken++;
        last_packet_cycle = cycle;
      end
      in_packet = !tlast;
      taken = 1;
    end
  end

  // Drive on the falling edge, holding an offered beat until it is taken.
  always @(negedge clk) begin
    if (taken || flush) begin
      tvalid = 0;
      tlast = 0;
      taken = 0;
    end
    if (flush) begin
      queue_data.delete();
      queue_last.delete();
      in_packet = 0;
      gap_left = 0;
    end else if (!tvalid && gap_left > 0) begin
      gap_left--;
    end else if (!tvalid && queue_data.size() > 0 && !hold) begin
      if (long_gap_percent > 0 && $urandom_range(99) < long_gap_percent) begin
        gap_left = $urandom_range(long_gap_cycles);
      end else if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        gap_left = $urandom_range(3);
      end else begin
        tdata = queue_data[0];
        tlast = queue_last[0];
        tvalid = 1;
      end
    end
  end

  task automatic report();
    $display("assertion ingress_reset: %0d checked, %0d failed", ready_reset_checks, ready_reset_fails);
    $display("assertion ingress_known: %0d checked, %0d failed", ready_known_checks, ready_known_fails);
  endtask

endmodule
