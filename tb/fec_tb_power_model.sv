// Power controller model for the VDDS request and acknowledge
`timescale 1ns / 1ps
module fec_tb_power_model (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  output logic ack
);

  int delay_min = 2;
  int delay_max = 40;
  int countdown = 0;
  logic answer = 0;
  logic last_req = 0;

  longint cycle = 0;
  longint reset_cycle = -100;
  longint ack_rise_cycle = -1;
  longint ack_fall_cycle = -1;
  longint req_rise_cycle = -1;
  longint req_fall_cycle = -1;
  longint power_ups = 0;
  longint power_downs = 0;

  // rst_n holds the request low until the acknowledge has fallen
  logic [2:0] reset_history = '0;
  logic reset_hold = 0;
  longint request_reset_checks = 0;
  longint request_reset_fails = 0;

  int errors = 0;
  string first_error = "";
  realtime first_time = 0;
  logic quiet = 0;
  logic checks_on = 0;

  initial ack = 0;

  task automatic error(string message);
    if (quiet) return;
    errors++;
    if (first_error == "") begin
      first_error = $sformatf("%0.3f ns: %s", $realtime, message);
      first_time = $realtime;
    end
    $display("%0.3f ns power error: %s", $realtime, message);
  endtask

  // handshake rules
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) reset_cycle = cycle;
    if (checks_on) begin
      if ($isunknown(req) && ((rst_n && reset_history == 3'b111) || reset_history == 3'b000)) begin
        error("pmu_vdds_req is unknown");
      end else if (req && !last_req) begin
        req_rise_cycle = cycle;
        if (ack) error("pmu_vdds_req rose while pmu_vdds_ack was still 1");
      end else if (!req && last_req) begin
        req_fall_cycle = cycle;
        if (!ack && cycle - reset_cycle > 4) error("pmu_vdds_req fell before pmu_vdds_ack rose");
      end
      last_req = req;
      if (reset_history == 3'b000) reset_hold = 1;
      else if (rst_n && !ack) reset_hold = 0;
      if (reset_hold) begin
        request_reset_checks++;
        if (req !== 1'b0) begin
          request_reset_fails++;
          error("request_in_reset: pmu_vdds_req is 1 after rst_n before pmu_vdds_ack fell");
        end
      end
    end
    reset_history = {reset_history[1:0], rst_n};
  end

  task automatic report();
    $display("assertion request_in_reset: %0d checked, %0d failed", request_reset_checks, request_reset_fails);
  endtask

  // Answer a change of the request after a random delay, once it has held.
  always @(negedge clk) begin
    if (checks_on && !$isunknown(req)) begin
      if (req == ack) begin
        countdown = 0;
      end else if (countdown == 0 || answer != req) begin
        answer = req;
        countdown = 1 + delay_min + $urandom_range(delay_max - delay_min);
      end else begin
        countdown--;
        if (countdown == 0) begin
          ack = answer;
          if (ack) begin
            ack_rise_cycle = cycle;
            power_ups++;
          end else begin
            ack_fall_cycle = cycle;
            power_downs++;
          end
        end
      end
    end
  end

endmodule
