// Crossing fraction: floor(64 * numerator / denominator), limited to 0..63, as a
// restoring division of two quotient bits in each of three cycles.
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
  logic       zero_1;
  logic       full_1;
  logic [7:0] remainder_1;
  logic [7:0] divisor_1;
  logic [1:0] quotient_1;
  logic       zero_2;
  logic       full_2;
  logic [7:0] remainder_2;
  logic [7:0] divisor_2;
  logic [3:0] quotient_2;
  logic [5:0] quotient;

  // bits 5 and 4, and the limits
  assign step_5 = divide_step(numerator[7:0], denominator[7:0]);
  assign step_4 = divide_step(step_5[8:1], denominator[7:0]);

  always_ff @(posedge gclk) begin
    zero_1 <= numerator <= 9'sd0 || denominator <= 9'sd0;
    full_1 <= numerator >= denominator;
    remainder_1 <= step_4[8:1];
    divisor_1 <= denominator[7:0];
    quotient_1 <= {step_5[0], step_4[0]};
  end

  // bits 3 and 2
  assign step_3 = divide_step(remainder_1, divisor_1);
  assign step_2 = divide_step(step_3[8:1], divisor_1);

  always_ff @(posedge gclk) begin
    zero_2 <= zero_1;
    full_2 <= full_1;
    remainder_2 <= step_2[8:1];
    divisor_2 <= divisor_1;
    quotient_2 <= {quotient_1, step_3[0], step_2[0]};
  end

  // bits 1 and 0
  assign step_1 = divide_step(remainder_2, divisor_2);
  assign step_0 = {step_1[8:1], 1'b0} >= {1'b0, divisor_2};
  assign quotient = {quotient_2, step_1[0], step_0};

  always_ff @(posedge gclk) begin
    if (zero_2)
      fraction <= 6'd0;
    else if (full_2)
      fraction <= 6'd63;
    else
      fraction <= quotient;
  end

endmodule
