// Loop filter outputs stay in range after a core reset, for any clock edges

module mutant0_loop (
  input  logic                gclk,
  input  logic                clk_div2,
  input  logic                core_rst,
  input  logic signed [19:0]  word_sum,
  input  logic                word_sum_valid,
  input  logic [2:0]          word_instants,
  input  logic [2:0]          word_marginal,
  input  logic [4:0]          kp,
  input  logic [4:0]          ki,
  input  logic                loop_en,
  input  logic [19:0]         start_period
);

  logic [19:0]        period;
  logic [21:0]        period_triple;
  logic [20:0]        next_jump;
  logic signed [16:0] next_correction;

  cdr_loop u_loop (
    .gclk            (gclk),
    .clk_div2        (clk_div2),
    .core_rst        (core_rst),
    .word_sum        (word_sum),
    .word_sum_valid  (word_sum_valid),
    .word_instants   (word_instants),
    .word_marginal   (word_marginal),
    .kp              (kp),
    .ki              (ki),
    .loop_en         (loop_en),
    .start_period    (start_period),
    .period          (period),
    .period_triple   (period_triple),
    .next_jump       (next_jump),
    .next_correction (next_correction)
  );

  // reset seen by both clocks
  logic gclk_reset = 1'b0;
  logic div2_reset = 1'b0;
  logic reset_done;

  always_ff @(posedge gclk) begin
    if (core_rst)
      gclk_reset <= 1'b1;
  end

  always_ff @(posedge clk_div2) begin
    if (core_rst)
      div2_reset <= 1'b1;
  end

  assign reset_done = gclk_reset && div2_reset;

  always_comb begin
    if (!reset_done)
      assume (core_rst);
  end

  // ranges
  always_comb begin
    if (reset_done) begin
      assert (period >= 20'h4_0000);
      assert (period_triple == {2'b00, period} + {1'b0, period, 1'b0});
      assert (next_jump >= 21'h03_8000 && next_jump <= 21'h10_8000);
      assert (next_correction >= -17'sh0_8000 && next_correction <= 17'sh0_8000);
      assert (u_loop.correction_step >= -17'sh0_8000 && u_loop.correction_step <= 17'sh0_8000);
    end
  end

  // Inductive lemmas. The clk_div2 registers hold their ranges from the first
  // clk_div2 edge of the reset on, and the gclk outputs from the first gclk edge.
  always_comb begin
    if (div2_reset) begin
      assert (u_loop.period_lower >= 20'h4_0000);
      assert (u_loop.period_lower <= period);
      assert (period <= u_loop.period_upper);
      assert (u_loop.lower_gap == $signed({2'b00, u_loop.period_lower}) - $signed({2'b00, period}));
      assert (u_loop.upper_gap == $signed({2'b00, u_loop.period_upper}) - $signed({2'b00, period}));
      assert (period_triple == {2'b00, period} + {1'b0, period, 1'b0});
      assert (u_loop.correction_step >= -17'sh0_8000 && u_loop.correction_step <= 17'sh0_8000);
    end
    if (gclk_reset) begin
      assert (next_jump >= 21'h03_8000 && next_jump <= 21'h10_8000);
      assert (next_correction >= -17'sh0_8000 && next_correction <= 17'sh0_8000);
    end
  end

endmodule
