// Loop filter
//
// The error sums of a word pair are added on gclk as the pair's second word sum is
// formed, taken over at the next clk_div2 edge, and the second-order update loads
// the loop period at the clk_div2 edge after that. The same update is registered
// on gclk one edge earlier, so that the phase accumulator can prepare its
// operands for the word that takes the correction.
module cdr_loop (
  input  logic                 gclk,
  input  logic                 clk_div2,
  input  logic                 core_rst,
  input  logic signed [19:0]   word_sum,
  input  logic                 word_sum_valid,
  input  logic [4:0]           kp,
  input  logic [4:0]           ki,
  input  logic                 loop_en,
  input  logic [19:0]          start_period,
  output logic [19:0]          period,
  output logic [19:0]          next_period,
  output logic signed [16:0]   next_correction
);

  localparam logic [19:0] PERIOD_MIN = 20'h4_0000;
  localparam logic [19:0] PERIOD_MAX = 20'hF_FFFF;
  localparam logic signed [16:0] CORRECTION_MAX = 17'sh0_8000;
  localparam logic signed [16:0] CORRECTION_MIN = -17'sh0_8000;

  logic               pair_second;
  logic signed [19:0] first_sum;
  logic               first_valid;
  logic signed [21:0] pair_total;
  logic               pair_total_valid;
  logic signed [21:0] pair_sum;
  logic               pair_valid;
  logic               update;
  logic signed [21:0] proportional;
  logic signed [21:0] integral;
  logic signed [22:0] period_sum;
  logic               period_low;
  logic               period_high;
  logic               correction_low;
  logic               correction_high;
  logic [19:0]        updated_period;
  logic signed [16:0] updated_correction;
  logic               div2_toggle;
  logic               div2_seen;
  logic [19:0]        period_floor;

  // The even word of a pair enters the sum stage at a clk_div2 edge and the odd
  // word one edge later. Every register read at a clk_div2 edge is loaded only
  // between those edges, so a simulation that raises the divided clock after the
  // gclk registers have moved still sees the same values.
  always_ff @(posedge clk_div2) begin
    if (core_rst)
      div2_toggle <= 1'b0;
    else
      div2_toggle <= !div2_toggle;
  end

  always_ff @(posedge gclk) begin
    if (core_rst)
      div2_seen <= 1'b0;
    else
      div2_seen <= div2_toggle;
  end

  assign pair_second = div2_toggle != div2_seen;

  // pair sum
  always_ff @(posedge gclk) begin
    if (!pair_second)
      first_sum <= word_sum;
    if (pair_second)
      pair_total <= {{2{first_sum[19]}}, first_sum} + {{2{word_sum[19]}}, word_sum};
    if (core_rst) begin
      first_valid <= 1'b0;
      pair_total_valid <= 1'b0;
    end else if (!pair_second) begin
      first_valid <= word_sum_valid;
    end else begin
      pair_total_valid <= first_valid & word_sum_valid;
    end
  end

  always_ff @(posedge clk_div2) begin
    pair_sum <= pair_total;
    if (core_rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= pair_total_valid;
  end

  // second-order update
  assign update = pair_valid & loop_en;
  assign proportional = pair_sum >>> kp;
  assign integral = pair_sum >>> ki;
  assign period_sum = {3'b000, period} + {integral[21], integral};

  // clamps, decoded from the upper bits
  assign period_low = period_sum[22] | (period_sum[21:18] == 4'd0);
  assign period_high = !period_sum[22] & (period_sum[21:20] != 2'd0);
  assign correction_low = proportional[21] & (proportional[20:15] != 6'h3F);
  assign correction_high = !proportional[21] & ((proportional[20:16] != 5'd0) | (proportional[15] & (proportional[14:0] != 15'd0)));

  always_comb begin
    updated_period = period;
    if (update && period_low)
      updated_period = PERIOD_MIN;
    else if (update && period_high)
      updated_period = PERIOD_MAX;
    else if (update)
      updated_period = period_sum[19:0];
  end

  always_comb begin
    updated_correction = '0;
    if (update && correction_low)
      updated_correction = CORRECTION_MIN;
    else if (update && correction_high)
      updated_correction = CORRECTION_MAX;
    else if (update)
      updated_correction = proportional[16:0];
  end

  assign period_floor = start_period < PERIOD_MIN ? PERIOD_MIN : start_period;

  always_ff @(posedge clk_div2) begin
    if (core_rst)
      period <= period_floor;
    else
      period <= updated_period;
  end

  // The correction belongs to the word step after a clk_div2 edge only. It is
  // registered at the gclk edge before that clk_div2 edge and zero at all others.
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      next_period <= period_floor;
      next_correction <= '0;
    end else begin
      next_period <= updated_period;
      next_correction <= pair_second ? updated_correction : '0;
    end
  end

endmodule
