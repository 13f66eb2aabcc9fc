// Named buffer, so that constraints can find its output pin after flattening

module arran_buf (
  input  logic a,
  output logic y
);

  BUFx4_ASAP7_75t_R u_cell (
    .A(a),
    .Y(y)
  );

endmodule
