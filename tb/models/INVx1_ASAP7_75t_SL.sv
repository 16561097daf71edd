// Behavioural model of the kit's inverter cell, for local simulation

module INVx1_ASAP7_75t_SL (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
