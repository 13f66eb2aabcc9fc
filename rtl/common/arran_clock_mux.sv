// Clock multiplexer, select changes only while both clocks are stopped

module arran_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // Kit cells keep the mux a plain AND-OR, so case analysis on select stops the other
  // clock. Left to synthesis it became one complex gate with a clk0 | clk1 term.
  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk1),
    .A2(select),
    .B1(clk0),
    .B2(select_n),
    .Y (clk_out)
  );

endmodule
