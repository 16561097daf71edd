// Phase accumulator
//
// The position P of the first UI instant of the word in the first stage is kept
// in 16 fractional bits. The word's instants P + k*T and the next word's P are
// formed in one cycle, a recurrence that cannot be pipelined. Every operand other
// than P is therefore prepared a cycle ahead from the loop's registers (period
// multiples, instant limits, the slip bound, the step to the next word for each
// instant count with the loop correction folded in), which leaves two-operand
// sums, compares and a priority pick in the cycle itself.
module cdr_phase (
  input  logic                                 gclk,
  input  logic                                 core_rst,
  input  logic                                 word_valid_0,
  input  logic [19:0]                          loop_period,
  input  logic [21:0]                          loop_period_triple,
  input  logic [20:0]                          next_jump,
  input  logic signed [16:0]                   next_correction,
  output logic [cdr_pkg::UI_SLOTS-1:0][10:0]   position_now,
  output logic [cdr_pkg::UI_SLOTS-1:0][10:0]   position_1,
  output logic [cdr_pkg::UI_SLOTS-1:0]         instant_valid_1,
  output logic                                 slip_1
);

  localparam int S = cdr_pkg::UI_SLOTS;
  localparam logic signed [23:0] WORD_SPAN = 24'sh10_0000;
  localparam logic signed [23:0] INSTANT_LIMIT = 24'sh0F_0000;
  localparam logic signed [23:0] POSITION_MIN = -24'sh05_0000;

  function automatic logic signed [23:0] multiple(input int k, input logic [19:0] t, input logic [21:0] t3);
    logic signed [23:0] m;
    case (k)
      0: m = '0;
      1: m = {4'd0, t};
      2: m = {3'd0, t, 1'b0};
      3: m = {2'd0, t3};
      default: m = {2'd0, t, 2'b00};
    endcase
    return m;
  endfunction

  logic signed [23:0] correction_now;
  logic signed [23:0] step_now [S+1];

  logic signed [21:0] position;
  logic signed [23:0] position_wide;
  logic [19:0]        period;
  logic [21:0]        period_triple;
  logic signed [23:0] limit [1:S-1];
  logic signed [23:0] slip_bound;
  logic signed [21:0] step [S+1];
  logic signed [21:0] step_slip;

  logic signed [23:0] instant [S];
  logic signed [21:0] candidate [S+1];
  logic signed [21:0] candidate_slip;
  logic               slip_check;
  logic [S-1:0]       in_word;
  logic signed [21:0] next_position;

  // Operands of the word entering at the next edge. In the cycle before it,
  // loop_period is that word's T, while next_jump and next_correction belong
  // to the step after it, to the following word.
  assign correction_now = {{7{next_correction[16]}}, next_correction};

  for (genvar k = 0; k <= S; k++) begin : g_step_now
    assign step_now[k] = multiple(k, loop_period, loop_period_triple) + correction_now - WORD_SPAN;
  end

  // An even multiple of T leaves an even limit, which is kept halved. The steps
  // are kept to the width of P, since the step that is taken lands in its range.
  always_ff @(posedge gclk) begin
    period <= loop_period;
    period_triple <= loop_period_triple;
    for (int k = 1; k < S; k++) begin
      if (k % 2 == 0)
        limit[k] <= (INSTANT_LIMIT - multiple(k, loop_period, loop_period_triple)) >>> 1;
      else
        limit[k] <= INSTANT_LIMIT - multiple(k, loop_period, loop_period_triple);
    end
    for (int k = 0; k <= S; k++)
      step[k] <= step_now[k][21:0];
    step_slip <= 22'(multiple(S, loop_period, loop_period_triple) - WORD_SPAN + {3'd0, next_jump});
    slip_bound <= POSITION_MIN + WORD_SPAN - multiple(S, loop_period, loop_period_triple) - correction_now;
  end

  // instants, candidates and compares, all in parallel
  assign position_wide = {{2{position[21]}}, position};

  for (genvar k = 0; k < S; k++) begin : g_instant
    assign instant[k] = position_wide + multiple(k, period, period_triple);
  end

  assign in_word[0] = position_wide < INSTANT_LIMIT;
  for (genvar k = 1; k < S; k++) begin : g_in_word
    if (k % 2 == 0) begin : g_even
      assign in_word[k] = (position_wide >>> 1) < limit[k];
    end else begin : g_odd
      assign in_word[k] = position_wide < limit[k];
    end
  end

  for (genvar k = 0; k <= S; k++) begin : g_candidate
    assign candidate[k] = position + step[k];
  end

  assign candidate_slip = position + step_slip;
  assign slip_check = position_wide < slip_bound;

  // The instants of a word form a prefix, so the last one in the word picks the
  // step, and each compare drives its own level of the pick.
  always_comb begin
    next_position = candidate[0];
    for (int k = 0; k < S; k++) begin
      if (in_word[k])
        next_position = candidate[k+1];
    end
    if (in_word[S-1] && slip_check)
      next_position = candidate_slip;
  end

  // recurrence
  always_ff @(posedge gclk) begin
    if (core_rst)
      position <= '0;
    else if (word_valid_0)
      position <= next_position;
  end

  // instants of the word, 6 fractional bits
  for (genvar k = 0; k < S; k++) begin : g_position
    assign position_now[k] = instant[k][20:10];
  end

  always_ff @(posedge gclk) begin
    position_1 <= position_now;
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      instant_valid_1 <= '0;
      slip_1 <= 1'b0;
    end else begin
      instant_valid_1 <= word_valid_0 ? in_word : '0;
      slip_1 <= word_valid_0 & in_word[S-1] & slip_check;
    end
  end

endmodule
