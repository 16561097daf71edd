// Behavioural model of the kit's buffer cell, for local simulation

module BUFx2_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule
