// One-entry register stage that takes a beat every other cycle, with a registered ready
module fec_pipe_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic out_valid_next;

  always_comb begin
    out_valid_next = out_valid;
    if (in_valid && in_ready) begin
      out_valid_next = 1'b1;
    end else if (out_ready) begin
      out_valid_next = 1'b0;
    end
  end

  // in_ready is a flop of its own that stays 0 in reset, because the stage to the west can leave
  // reset a cycle earlier and must not hand a beat to a stage that is still cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      in_ready <= !out_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      out_data <= in_data;
    end
  end

endmodule
