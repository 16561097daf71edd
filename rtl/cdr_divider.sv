// Crossing fraction: floor(64 * numerator / denominator), limited to 0..63, as a
// restoring division of three quotient bits in each of two cycles.
module cdr_divider (
  input  logic              gclk,
  input  logic signed [8:0] numerator,
  input  logic signed [8:0] denominator,
  output logic [5:0]        fraction
);

  function automatic logic [8:0] divide_step(input logic [7:0] remainder, input logic [7:0] divisor);
    logic [8:0] doubled;
    logic [7:0] reduced;
    logic       take;
    doubled = {remainder, 1'b0};
    reduced = doubled[7:0] - divisor;
    take = doubled >= {1'b0, divisor};
    return take ? {reduced, 1'b1} : {doubled[7:0], 1'b0};
  endfunction

  logic [8:0] step_5;
  logic [8:0] step_4;
  logic [8:0] step_3;
  logic [8:0] step_2;
  logic [8:0] step_1;
  logic       step_0;
  logic       zero;
  logic       full;
  logic [7:0] remainder;
  logic [7:0] divisor;
  logic [2:0] quotient_high;
  logic [2:0] quotient_low;

  // first three bits
  assign step_5 = divide_step(numerator[7:0], denominator[7:0]);
  assign step_4 = divide_step(step_5[8:1], denominator[7:0]);
  assign step_3 = divide_step(step_4[8:1], denominator[7:0]);

  always_ff @(posedge gclk) begin
    zero <= numerator <= 9'sd0 || denominator <= 9'sd0;
    full <= numerator >= denominator;
    remainder <= step_3[8:1];
    divisor <= denominator[7:0];
    quotient_high <= {step_5[0], step_4[0], step_3[0]};
  end

  // last three bits and the limits
  assign step_2 = divide_step(remainder, divisor);
  assign step_1 = divide_step(step_2[8:1], divisor);
  assign step_0 = {step_1[8:1], 1'b0} >= {1'b0, divisor};
  assign quotient_low = {step_2[0], step_1[0], step_0};

  always_comb begin
    fraction = {quotient_high, quotient_low};
    if (full)
      fraction = 6'd63;
    if (zero)
      fraction = 6'd0;
  end

endmodule
