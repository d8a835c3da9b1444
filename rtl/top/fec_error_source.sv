// Status-1 result packets for source blocks that no engine can take
module fec_error_source
  import fec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   push,
  input  logic [15:0]            push_tag,
  input  logic [15:0]            push_kprime,
  output logic                   room,

  output logic                   announce,
  input  logic                   grant,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [STREAM_BITS-1:0] out_data,
  output logic                   out_last
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][15:0]  tags;
  logic [DEPTH-1:0][15:0]  kprimes;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    announced;
  logic                    sending;
  logic                    pop;

  assign pop = out_valid && out_ready;
  assign room = count != (POINTER_BITS + 1)'(DEPTH);

  // queue of dropped blocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags <= '0;
      kprimes <= '0;
    end else if (push) begin
      tags[write_pointer] <= push_tag;
      kprimes[write_pointer] <= push_kprime;
    end
  end

  // announce and grant, one packet at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announced <= 1'b0;
      sending <= 1'b0;
    end else begin
      if (pop) begin
        announced <= 1'b0;
      end else if (count != '0) begin
        announced <= 1'b1;
      end
      if (pop) begin
        sending <= 1'b0;
      end else if (grant) begin
        sending <= 1'b1;
      end
    end
  end

  assign announce = count != '0 && !announced && !pop;

  // header-only result
  always_comb begin
    out_data = '0;
    out_data[HDR_TYPE_HI:HDR_TYPE_LO] = PKT_RESULT;
    out_data[HDR_STATUS_HI:HDR_STATUS_LO] = STATUS_NO_SCHEDULE;
    out_data[HDR_ENGINE_HI:HDR_ENGINE_LO] = DISPATCHER_SOURCE;
    out_data[HDR_KPRIME_HI:HDR_KPRIME_LO] = kprimes[read_pointer];
    out_data[HDR_TAG_HI:HDR_TAG_LO] = tags[read_pointer];
  end

  assign out_valid = sending;
  assign out_last = 1'b1;

endmodule
