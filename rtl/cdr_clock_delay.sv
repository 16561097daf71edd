// Clock delay equal to the divider stage

module cdr_clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  // Three BUFx2 match the clock-to-output of the LVT divider flop and its
  // output inverter at SS (about 90 ps). Buffer removal must leave them alone.
  logic [1:0] tap;

  BUFx2_ASAP7_75t_L u_stage0 (
    .A (clk_in),
    .Y (tap[0])
  );

  BUFx2_ASAP7_75t_L u_stage1 (
    .A (tap[0]),
    .Y (tap[1])
  );

  BUFx2_ASAP7_75t_L u_stage2 (
    .A (tap[1]),
    .Y (clk_out)
  );

endmodule
