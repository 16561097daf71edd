// Clock select from kit cells

module cdr_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;

  INVx1_ASAP7_75t_SL u_select_inv (
    .A (select),
    .Y (select_n)
  );

  // The generated clocks are defined on this cell's Y pin. The select is a
  // mode input that is static while clocks run, so no glitch filter is needed.
  AO22x2_ASAP7_75t_SL u_cell (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk)
  );

endmodule
