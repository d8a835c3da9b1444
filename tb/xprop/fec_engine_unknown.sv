// Engine stand-in for the four-state runs: every output is unknown, as from an unpowered block
module fec_engine
  import fec_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [PORT_BITS-1:0]     in_data,
  input  logic                     in_valid,
  input  logic                     in_last,
  output logic                     in_ready,

  output logic [PORT_BITS-1:0]     out_data,
  output logic                     out_valid,
  output logic                     out_last,
  input  logic                     out_ready,

  input  logic                     ctl_mbist_start,
  output logic                     sts_busy,
  output logic                     sts_done,
  output logic                     sts_sched_valid,
  output logic                     sts_error,
  output logic                     sts_mbist_done,
  output logic                     sts_mbist_fail,
  output logic                     sts_replay,
  output logic                     sts_op_issue,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  assign in_ready = 1'bx;
  assign out_data = 'x;
  assign out_valid = 1'bx;
  assign out_last = 1'bx;
  assign sts_busy = 1'bx;
  assign sts_done = 1'bx;
  assign sts_sched_valid = 1'bx;
  assign sts_error = 1'bx;
  assign sts_mbist_done = 1'bx;
  assign sts_mbist_fail = 1'bx;
  assign sts_replay = 1'bx;
  assign sts_op_issue = 1'bx;
  assign scan_out = 'x;

endmodule
