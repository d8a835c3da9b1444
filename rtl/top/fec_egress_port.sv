// Egress stream port
module fec_egress_port
  import fec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [STREAM_BITS-1:0] in_data,
  input  logic                   in_last,
  output logic                   packet_end,
  output logic                   packet_sent,

  output logic [STREAM_BITS-1:0] m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready
);

  fec_output_stage #(
    .WIDTH(STREAM_BITS + 1)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data({in_last, in_data}),
    .out_valid(m_axis_tvalid),
    .out_ready(m_axis_tready),
    .out_data({m_axis_tlast, m_axis_tdata})
  );

  assign packet_end = in_valid && in_ready && in_last;

  // last beats sent, for the outstanding count at the west end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_sent <= 1'b0;
    end else begin
      packet_sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

endmodule
