// Two-entry register stage with a registered ready toward its source
module fec_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             load_out;
  logic             skid_valid_next;

  assign in_fire = in_valid && in_ready;
  assign load_out = !out_valid || out_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (load_out) begin
      skid_valid_next = 1'b0;
    end else if (in_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (load_out) begin
        out_valid <= skid_valid || in_fire;
      end
      skid_valid <= skid_valid_next;
      in_ready <= enable && !skid_valid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // The skid register follows the input while it is empty. Its enable comes from skid_valid
  // rather than in_ready, which is often a port flop and must stay lightly loaded. It also
  // loads in reset, to leave no unknown behind a port that stays closed.
  always_ff @(posedge clk) begin
    if (!skid_valid || !rst_n) begin
      skid_data <= in_data;
    end
  end

endmodule
