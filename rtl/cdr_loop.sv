// Loop filter
//
// The error sums of a word pair are added on gclk as the pair's second word sum is
// formed. The shifts by KP and KI are applied on the way into the clk_div2 stage,
// and the second-order update loads the loop period at the clk_div2 edge after
// that. The same update is registered on gclk one edge earlier, together with the
// next period plus the correction, so that the phase accumulator can prepare its
// operands for the word that takes the correction with two-operand sums only.
// The integral path is held to PERIOD +/- PERIOD/512 (and to [4, 16)), because
// outside that range the detector cannot pull the loop back into lock. Its step
// is rounded to nearest, since a truncated step drifts T down and parks the phase
// at the early edge of flat symbol tops. After 512 updates in a row whose pair sum
// stays within 1024 for each instant of the pair, the integral path takes one more
// bit of shift (the tracking gear), so that T no longer swings across the flat
// tops of symbols with short ramps. The lock monitor counts marginal instants,
// those whose level lies near a threshold, in blocks of at least 64 instants. Two
// lost blocks in a row mean that the loop rests near the detector's false lock,
// about 0.4 UI off, and the phase is then moved by half a UI in updates of half a
// sample.
module cdr_loop (
  input  logic                 gclk,
  input  logic                 clk_div2,
  input  logic                 core_rst,
  input  logic signed [19:0]   word_sum,
  input  logic                 word_sum_valid,
  input  logic [2:0]           word_instants,
  input  logic [2:0]           word_marginal,
  input  logic [4:0]           kp,
  input  logic [4:0]           ki,
  input  logic                 loop_en,
  input  logic [19:0]          start_period,
  output logic [19:0]          period,
  output logic [21:0]          period_triple,
  output logic [20:0]          next_jump,
  output logic signed [16:0]   next_correction
);

  localparam logic [19:0] PERIOD_MIN = 20'h4_0000;
  localparam logic [19:0] PERIOD_MAX = 20'hF_FFFF;
  localparam int unsigned BOUND_SHIFT = 9;
  localparam logic [9:0] CALM_PAIRS = 10'd512;
  localparam logic [6:0] BLOCK_INSTANTS = 7'd64;
  localparam logic signed [16:0] CORRECTION_MAX = 17'sh0_8000;
  localparam logic signed [16:0] CORRECTION_MIN = -17'sh0_8000;

  logic               pair_second;
  logic signed [19:0] first_sum;
  logic               first_valid;
  logic signed [21:0] pair_total;
  logic               pair_total_valid;
  logic signed [21:0] proportional;
  logic signed [22:0] integral;
  logic signed [21:0] integral_normal;
  logic signed [21:0] integral_geared;
  logic signed [21:0] integral_rounded;
  logic               correction_low;
  logic               correction_high;
  logic signed [16:0] correction_clamped;
  logic signed [21:0] integral_step;
  logic signed [16:0] correction_step;
  logic               pair_valid;
  logic               update;
  logic signed [22:0] period_sum;
  logic               period_low;
  logic               period_high;
  logic [19:0]        updated_period;
  logic signed [16:0] updated_correction;
  logic signed [16:0] jump_correction;
  logic signed [22:0] jump_correction_wide;
  logic [20:0]        jump_sum;
  logic [20:0]        updated_jump;
  logic               div2_toggle;
  logic               div2_seen;
  logic [19:0]        period_floor;
  logic [19:0]        floor_span;
  logic [20:0]        floor_high;
  logic [19:0]        start_lower;
  logic [19:0]        start_upper;
  logic [19:0]        period_lower;
  logic [19:0]        period_upper;
  logic signed [21:0] lower_gap;
  logic signed [21:0] upper_gap;
  logic [2:0]         first_instants;
  logic [3:0]         pair_instants;
  logic signed [21:0] calm_limit;
  logic               pair_large;
  logic               step_large;
  logic [9:0]         calm_count;
  logic               calm_after;
  logic               tracking;
  logic [2:0]         first_marginal;
  logic [3:0]         pair_marginal;
  logic [3:0]         marginal_step;
  logic [3:0]         instants_step;
  logic [6:0]         block_instants;
  logic [6:0]         block_marginal;
  logic [6:0]         instants_total;
  logic [6:0]         marginal_total;
  logic               block_lost;
  logic               lost_before;
  logic               jumping;
  logic               block_end;
  logic               jump_start;
  logic [3:0]         jump_left;
  logic [3:0]         jump_next;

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
    if (!pair_second) begin
      first_sum <= word_sum;
      first_instants <= word_instants;
      first_marginal <= word_marginal;
    end
    if (pair_second) begin
      pair_total <= {{2{first_sum[19]}}, first_sum} + {{2{word_sum[19]}}, word_sum};
      pair_instants <= {1'b0, first_instants} + {1'b0, word_instants};
      pair_marginal <= {1'b0, first_marginal} + {1'b0, word_marginal};
    end
    if (core_rst) begin
      first_valid <= 1'b0;
      pair_total_valid <= 1'b0;
    end else if (!pair_second) begin
      first_valid <= word_sum_valid;
    end else begin
      pair_total_valid <= first_valid & word_sum_valid;
    end
  end

  // Shifts and the correction clamp, a cycle ahead of the update
  assign proportional = pair_total >>> kp;

  // The shift keeps one bit below the point, which rounds the step half up.
  assign integral = $signed({pair_total, 1'b0}) >>> ki;
  assign correction_low = proportional[21] & (proportional[20:15] != 6'h3F);
  assign correction_high = !proportional[21] & ((proportional[20:16] != 5'd0) | (proportional[15] & (proportional[14:0] != 15'd0)));

  always_comb begin
    correction_clamped = proportional[16:0];
    if (correction_low)
      correction_clamped = CORRECTION_MIN;
    else if (correction_high)
      correction_clamped = CORRECTION_MAX;
  end

  // Tracking gear. The shift for this pair follows the calm count as it stands
  // after the update that is applied at the same clk_div2 edge.
  assign calm_limit = {8'd0, pair_instants, 10'd0};
  assign pair_large = (pair_total > calm_limit) | (pair_total < -calm_limit);
  assign calm_after = update ? (!jumping & !step_large & (calm_count >= CALM_PAIRS - 10'd1)) : (calm_count == CALM_PAIRS);
  assign tracking = calm_after & !pair_large;

  always_ff @(posedge clk_div2) begin
    if (core_rst)
      calm_count <= '0;
    else if (update && jumping)
      calm_count <= '0;
    else if (update && step_large)
      calm_count <= 10'd1;
    else if (update && calm_count != CALM_PAIRS)
      calm_count <= calm_count + 10'd1;
  end

  // Both roundings are formed before the gear's select, which waits for the
  // calm test.
  assign integral_normal = integral[22:1] + 22'(integral[0]);
  assign integral_geared = {integral[22], integral[22:2]} + 22'(integral[1]);
  assign integral_rounded = tracking ? integral_geared : integral_normal;

  // Lock monitor. A block ends with the update outside a jump that brings its
  // instants to 64 or more, and is lost when 7/32 or more of them were
  // marginal.
  assign jumping = jump_left != 4'd0;
  assign instants_total = block_instants + {3'd0, instants_step};
  assign marginal_total = block_marginal + {3'd0, marginal_step};
  assign block_end = update & !jumping & (instants_total >= BLOCK_INSTANTS);
  assign block_lost = {marginal_total, 5'b00000} >= {2'b00, instants_total, 3'b000} - {5'b00000, instants_total};
  assign jump_start = block_end & block_lost & lost_before;

  always_comb begin
    jump_next = jump_left;
    if (jump_start)
      jump_next = period[19:16];
    else if (update && jumping)
      jump_next = jump_left - 4'd1;
  end

  always_ff @(posedge clk_div2) begin
    if (core_rst) begin
      block_instants <= '0;
      block_marginal <= '0;
      lost_before <= 1'b0;
      jump_left <= '0;
    end else begin
      jump_left <= jump_next;
      if (block_end) begin
        block_instants <= '0;
        block_marginal <= '0;
        lost_before <= block_lost & !lost_before;
      end else if (update && !jumping) begin
        block_instants <= instants_total;
        block_marginal <= marginal_total;
      end
    end
  end

  // During a jump the update moves the phase by half a sample and holds T.
  always_ff @(posedge clk_div2) begin
    integral_step <= jump_next != 4'd0 ? '0 : integral_rounded;
    correction_step <= jump_next != 4'd0 ? CORRECTION_MAX : correction_clamped;
    step_large <= pair_large;
    marginal_step <= pair_marginal;
    instants_step <= pair_instants;
    if (core_rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= pair_total_valid;
  end

  // Second-order update. The clamp compares the integral step with the room left
  // below and above the period, which is registered with the period, so that the
  // select does not wait for the sum.
  assign update = pair_valid & loop_en;
  assign period_sum = {3'b000, period} + {integral_step[21], integral_step};
  assign period_low = integral_step < lower_gap;
  assign period_high = integral_step > upper_gap;

  always_comb begin
    updated_period = period;
    if (update && period_low)
      updated_period = period_lower;
    else if (update && period_high)
      updated_period = period_upper;
    else if (update)
      updated_period = period_sum[19:0];
  end

  assign updated_correction = update ? correction_step : '0;

  // The correction belongs to the word step after a clk_div2 edge only. It is
  // registered at the gclk edge before that clk_div2 edge and zero at all others.
  // The jump adds it to each arm of the period clamp rather than after it.
  assign jump_correction = pair_second ? updated_correction : '0;
  assign jump_correction_wide = {{6{jump_correction[16]}}, jump_correction};
  assign jump_sum = 21'(period_sum + jump_correction_wide);

  always_comb begin
    updated_jump = 21'(period);
    if (update && period_low)
      updated_jump = 21'({3'b000, period_lower} + jump_correction_wide);
    else if (update && period_high)
      updated_jump = 21'({3'b000, period_upper} + jump_correction_wide);
    else if (update)
      updated_jump = jump_sum;
  end

  // Bounds of the integral path around the start period
  assign period_floor = start_period < PERIOD_MIN ? PERIOD_MIN : start_period;
  assign floor_span = period_floor >> BOUND_SHIFT;
  assign floor_high = {1'b0, period_floor} + {1'b0, floor_span};
  assign start_lower = period_floor - floor_span < PERIOD_MIN ? PERIOD_MIN : period_floor - floor_span;
  assign start_upper = floor_high > {1'b0, PERIOD_MAX} ? PERIOD_MAX : floor_high[19:0];

  always_ff @(posedge clk_div2) begin
    if (core_rst) begin
      period_lower <= start_lower;
      period_upper <= start_upper;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (core_rst) begin
      period <= period_floor;
      period_triple <= {2'b00, period_floor} + {1'b0, period_floor, 1'b0};
      lower_gap <= $signed({2'b00, start_lower}) - $signed({2'b00, period_floor});
      upper_gap <= $signed({2'b00, start_upper}) - $signed({2'b00, period_floor});
    end else begin
      period <= updated_period;
      period_triple <= {2'b00, updated_period} + {1'b0, updated_period, 1'b0};
      lower_gap <= $signed({2'b00, period_lower}) - $signed({2'b00, updated_period});
      upper_gap <= $signed({2'b00, period_upper}) - $signed({2'b00, updated_period});
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      next_jump <= {1'b0, period_floor};
      next_correction <= '0;
    end else begin
      next_jump <= updated_jump;
      next_correction <= jump_correction;
    end
  end

endmodule
