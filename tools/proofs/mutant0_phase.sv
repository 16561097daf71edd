// Range of the phase accumulator's position, given the loop outputs' ranges
//
// Every step is a gclk edge. The loop outputs are held to the ranges that the
// loop proof gives from the second reset edge on, which a core reset of two or
// more gclk edges after the first clk_div2 edge provides.

module mutant0_phase (
  input  logic                gclk,
  input  logic                core_rst,
  input  logic                word_valid_0,
  input  logic [19:0]         loop_period,
  input  logic [21:0]         loop_period_triple,
  input  logic [20:0]         next_jump,
  input  logic signed [16:0]  next_correction
);

  localparam int S = cdr_pkg::UI_SLOTS;

  logic [S-1:0][10:0] position_now;
  logic [S-1:0][10:0] position_1;
  logic [S-1:0]       instant_valid_1;
  logic               slip_1;

  cdr_phase u_phase (
    .gclk               (gclk),
    .core_rst           (core_rst),
    .word_valid_0       (word_valid_0),
    .loop_period        (loop_period),
    .loop_period_triple (loop_period_triple),
    .next_jump          (next_jump),
    .next_correction    (next_correction),
    .position_now       (position_now),
    .position_1         (position_1),
    .instant_valid_1    (instant_valid_1),
    .slip_1             (slip_1)
  );

  // two reset edges
  logic [1:0] edges = 2'd0;

  always_ff @(posedge gclk) begin
    if (edges != 2'd2)
      edges <= edges + 2'd1;
  end

  always_comb begin
    if (edges != 2'd2)
      assume (core_rst);
    if (edges != 2'd0) begin
      assume (loop_period >= 20'h4_0000);
      assume (loop_period_triple == {2'b00, loop_period} + {1'b0, loop_period, 1'b0});
      assume (next_jump >= 21'h03_8000 && next_jump <= 21'h10_8000);
      assume (next_correction >= -17'sh0_8000 && next_correction <= 17'sh0_8000);
    end
  end

  // Position from -5 up to 15.5 samples. Slot 0's index then lies outside
  // -5..14 only at 15, where the word has no instant.
  logic [4:0] index;

  assign index = position_now[0][10:6];

  always_comb begin
    if (edges == 2'd2) begin
      assert (u_phase.position >= -22'sh05_0000 && u_phase.position < 22'sh0F_8000);
      assert (!(index >= 5'd15 && index <= 5'd26 && u_phase.in_word[0]));
      for (int k = 1; k < S; k++) begin
        assert (!u_phase.in_word[k] || u_phase.in_word[k-1]);
        assert (!instant_valid_1[k] || instant_valid_1[k-1]);
      end
    end
  end

endmodule
