// Ingress stream port and header parse
module fec_ingress
  import fec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             seq_state,

  input  logic [STREAM_BITS-1:0] s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  output logic                   beat_valid,
  input  logic                   beat_ready,
  output logic [STREAM_BITS-1:0] beat_data,
  output logic                   beat_last,
  output logic                   beat_first,

  output logic                   header_valid,
  output logic [3:0]             header_type,
  output logic [15:0]            header_kprime,
  output logic [ENGINES-1:0]     header_mask,
  output logic [15:0]            header_tag
);

  localparam logic [3:0] SEQ_RUN = 4'd4;

  logic open_q;
  logic port_enable;
  logic beat_fire;

  // The port stays closed from reset until the sequencer first reaches RUN.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (seq_state == SEQ_RUN) begin
      open_q <= 1'b1;
    end
  end

  assign port_enable = open_q || (seq_state == SEQ_RUN);

  // port registers
  fec_skid_buffer #(
    .WIDTH(STREAM_BITS + 1)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .enable(port_enable),
    .in_valid(s_axis_tvalid),
    .in_ready(s_axis_tready),
    .in_data({s_axis_tlast, s_axis_tdata}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data({beat_last, beat_data})
  );

  assign beat_fire = beat_valid && beat_ready;

  // packet boundaries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_first <= 1'b1;
    end else if (beat_fire) begin
      beat_first <= beat_last;
    end
  end

  // header fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else if (beat_fire) begin
      header_valid <= 1'b0;
    end else if (beat_valid && beat_first) begin
      header_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_type <= '0;
      header_kprime <= '0;
      header_mask <= '0;
      header_tag <= '0;
    end else if (beat_valid && beat_first && !header_valid) begin
      header_type <= beat_data[HDR_TYPE_HI:HDR_TYPE_LO];
      header_kprime <= beat_data[HDR_KPRIME_HI:HDR_KPRIME_LO];
      header_mask <= beat_data[HDR_MASK_HI:HDR_MASK_LO];
      header_tag <= beat_data[HDR_TAG_HI:HDR_TAG_LO];
    end
  end

endmodule
