// Kit OR cell kept as an instance
module fec_or_cell (
  input  logic a,
  input  logic b,
  output logic y
);

  OR2x2_ASAP7_75t_R u_or (
    .A(a),
    .B(b),
    .Y(y)
  );

endmodule
