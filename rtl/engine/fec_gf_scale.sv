// Sixteen GF(256) byte lanes multiplying one half-row by a coefficient
//
// The caller passes the eight multiples coef * x^bit, which every lane
// shares, so each lane is only an AND plane and an XOR tree.
module fec_gf_scale
  import fec_pkg::*;
(
  input  logic [7:0][7:0]      multiple,
  input  logic [WORD_BITS-1:0] data,
  output logic [WORD_BITS-1:0] product
);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] sum;
      sum = 8'h00;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        sum = sum ^ (multiple[bit_index] & {8{data[8*lane+bit_index]}});
      end
      product[8*lane +: 8] = sum;
    end
  end

endmodule
