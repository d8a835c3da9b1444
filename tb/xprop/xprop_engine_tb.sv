// One engine from an unknown state through its reset: its control outputs must be known afterwards
`timescale 1ns / 1ps
module xprop_engine_tb;
  import fec_pkg::*;

  localparam realtime CLK_HALF = 0.3545;
  localparam int UNKNOWN_CYCLES = 3;
  localparam int IDLE_CYCLES = 200;
  localparam int MBIST_TIMEOUT = 10000;

  logic clk = 1'b0;
  logic rst_n = 1'bx;

  always #CLK_HALF clk = !clk;

  logic [PORT_BITS-1:0]     in_data;
  logic                     in_valid;
  logic                     in_last;
  logic                     in_ready;
  logic [PORT_BITS-1:0]     out_data;
  logic                     out_valid;
  logic                     out_last;
  logic                     out_ready;
  logic                     ctl_mbist_start;
  logic                     sts_busy;
  logic                     sts_done;
  logic                     sts_sched_valid;
  logic                     sts_error;
  logic                     sts_mbist_done;
  logic                     sts_mbist_fail;
  logic                     sts_replay;
  logic                     sts_op_issue;
  logic                     scan_en;
  logic                     test_mode;
  logic [ENGINE_CHAINS-1:0] scan_in;
  logic [ENGINE_CHAINS-1:0] scan_out;

  fec_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_ready(out_ready),
    .ctl_mbist_start(ctl_mbist_start),
    .sts_busy(sts_busy),
    .sts_done(sts_done),
    .sts_sched_valid(sts_sched_valid),
    .sts_error(sts_error),
    .sts_mbist_done(sts_mbist_done),
    .sts_mbist_fail(sts_mbist_fail),
    .sts_replay(sts_replay),
    .sts_op_issue(sts_op_issue),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // control outputs after the reset, and their reset values until the test starts
  logic checking = 1'b0;
  logic idle = 1'b0;
  int   checks = 0;

  always @(posedge clk) begin
    if (checking) begin
      checks++;
      if ($isunknown({in_ready, out_valid})) $error("in_ready or out_valid unknown");
      if (out_valid === 1'b1 && $isunknown({out_last, out_data})) $error("output word unknown");
      if ($isunknown({sts_busy, sts_done, sts_sched_valid, sts_error})) $error("engine status unknown");
      if ($isunknown({sts_mbist_done, sts_mbist_fail, sts_replay, sts_op_issue})) $error("test or replay status unknown");
      if ($isunknown(scan_out)) $error("scan_out unknown");
    end
    if (idle && {out_valid, sts_busy, sts_done, sts_sched_valid, sts_error, sts_mbist_done, sts_mbist_fail,
                 sts_replay, sts_op_issue} !== '0) begin
      $error("engine not idle after reset: out_valid %b status %b", out_valid,
             {sts_busy, sts_done, sts_sched_valid, sts_error, sts_mbist_done, sts_mbist_fail, sts_replay, sts_op_issue});
    end
  end

  // stimulus
  int cycles;

  initial begin
    in_data = 'x;
    in_valid = 1'bx;
    in_last = 1'bx;
    out_ready = 1'bx;
    ctl_mbist_start = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    repeat (UNKNOWN_CYCLES) @(negedge clk);
    if (!$isunknown({sts_busy, in_ready, out_valid})) $error("the run does not start from an unknown state");

    // The sequencer holds the engine reset for ENGINE_RESET_CYCLES, and no longer, in every power-up.
    in_valid = 1'b0;
    out_ready = 1'b1;
    ctl_mbist_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    repeat (ENGINE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    idle = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);
    idle = 1'b0;
    ctl_mbist_start = 1'b1;
    @(negedge clk);
    ctl_mbist_start = 1'b0;
    cycles = 0;
    while (sts_mbist_done !== 1'b1 && cycles < MBIST_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (sts_mbist_done !== 1'b1) $error("MBIST did not end in %0d cycles", MBIST_TIMEOUT);
    if (sts_mbist_fail !== 1'b0) $error("MBIST failed");
    repeat (IDLE_CYCLES) @(negedge clk);

    $display("xprop engine run: %0d cycles checked, MBIST ended after %0d cycles", checks, cycles);
    $finish;
  end

endmodule
