// Scan shift bench of the engine netlist, which drives scan_in from a stimulus file and records scan_out
`timescale 1ns / 1ps
module scan_shift_engine_tb;
  import fec_pkg::*;

  localparam realtime SHIFT_PERIOD = 10.0;

  logic clk = 1'b0;
  logic [ENGINE_CHAINS-1:0] scan_in = '0;
  logic [ENGINE_CHAINS-1:0] scan_out;

  // outputs left open
  logic                 in_ready;
  logic [PORT_BITS-1:0] out_data;
  logic                 out_valid;
  logic                 out_last;
  logic [7:0]           status;

  fec_engine dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_data('0),
    .in_valid(1'b0),
    .in_last(1'b0),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_ready(1'b0),
    .ctl_mbist_start(1'b0),
    .sts_busy(status[0]),
    .sts_done(status[1]),
    .sts_sched_valid(status[2]),
    .sts_error(status[3]),
    .sts_mbist_done(status[4]),
    .sts_mbist_fail(status[5]),
    .sts_replay(status[6]),
    .sts_op_issue(status[7]),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift
  logic [ENGINE_CHAINS-1:0] stimulus [];
  int cycles;
  string stimulus_path;
  string observed_path;
  int observed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_path)
        || !$value$plusargs("observed=%s", observed_path)) begin
      $fatal(1, "scan shift: +cycles, +stimulus and +observed are needed");
    end
    stimulus = new[cycles];
    $readmemb(stimulus_path, stimulus);
    observed = $fopen(observed_path, "w");
    if (observed == 0) $fatal(1, "scan shift: cannot write %s", observed_path);

    // scan_out is read and scan_in changes a quarter period before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SHIFT_PERIOD / 4);
      $fwrite(observed, "%b\n", scan_out);
      scan_in = stimulus[cycle];
      #(SHIFT_PERIOD / 4);
      clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
    end
    $fclose(observed);
    $display("scan shift engine: %0d cycles", cycles);
    $finish;
  end

endmodule
