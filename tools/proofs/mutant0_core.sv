// Core and binning of the original against those of mutant 0
//
// Both copies start in the same state and see the same inputs and clock edges.
// Every register is held equal between them, except those downstream of slot
// 0's interpolator, which must agree whenever the valid or transition bit
// beside them is set. A core reset clears transition_3 but not symmetric_3, so
// the classifier's outputs are held equal under either. The position facts of
// the phase proof are assumed once the core reset has been seen at a gclk edge
// after the loop's own reset, as the phase proof requires.
//
// The proof is one-step induction with every clock ticking at every step. A
// guarded register and its guard share a clock, and a register of a clock that
// does not tick keeps its relation, so the induction holds for any edges.

module mutant0_core (
  input  logic         gclk,
  input  logic         clk_div2,
  input  logic         clk_div4,
  input  logic         clk,
  input  logic         core_rst,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         cfg_take,
  input  logic [19:0]  cfg_period,
  input  logic [4:0]   cfg_kp,
  input  logic [4:0]   cfg_ki,
  input  logic         cfg_loop_en,
  input  logic [23:0]  cfg_thresh,
  input  logic         cfg_adapt_en,
  input  logic [3:0]   cfg_ka,
  input  logic [31:0]  cfg_levels,
  input  logic [23:0]  cfg_xtable,
  input  logic         engine_rst,
  input  logic         adv_q,
  input  logic         cfg_load,
  input  logic [15:0]  cfg_win_lo,
  input  logic [15:0]  cfg_win_hi,
  input  logic [2:0]   cfg_bin_shift
);

  localparam int S = cdr_pkg::UI_SLOTS;

  // two copies
  logic         beat_valid [2];
  logic [63:0]  beat_data [2];
  logic [3:0]   hit_valid [2];
  logic [15:0]  hit_bank [2];
  logic [51:0]  hit_tie [2];
  logic [3:0]   hit_nocross [2];
  logic         slip [2];
  logic [19:0]  cur_period [2];
  logic [23:0]  cur_thresh [2];
  logic [23:0]  bank_valid [2];
  logic [47:0]  bank_kind [2];
  logic [191:0] bank_bin [2];
  logic [2:0]   hit_count [2];

  cdr_core u_original (
    .gclk, .clk_div2, .clk_div4, .core_rst, .word_valid, .word_data, .cfg_take, .cfg_period,
    .cfg_kp, .cfg_ki, .cfg_loop_en, .cfg_thresh, .cfg_adapt_en, .cfg_ka, .cfg_levels, .cfg_xtable,
    .beat_valid (beat_valid[0]), .beat_data (beat_data[0]), .hit_valid (hit_valid[0]),
    .hit_bank (hit_bank[0]), .hit_tie (hit_tie[0]), .hit_nocross (hit_nocross[0]), .slip (slip[0]),
    .cur_period (cur_period[0]), .cur_thresh (cur_thresh[0])
  );

  cdr_core_m0 u_mutant (
    .gclk, .clk_div2, .clk_div4, .core_rst, .word_valid, .word_data, .cfg_take, .cfg_period,
    .cfg_kp, .cfg_ki, .cfg_loop_en, .cfg_thresh, .cfg_adapt_en, .cfg_ka, .cfg_levels, .cfg_xtable,
    .beat_valid (beat_valid[1]), .beat_data (beat_data[1]), .hit_valid (hit_valid[1]),
    .hit_bank (hit_bank[1]), .hit_tie (hit_tie[1]), .hit_nocross (hit_nocross[1]), .slip (slip[1]),
    .cur_period (cur_period[1]), .cur_thresh (cur_thresh[1])
  );

  cdr_bin u_bin_original (
    .clk, .rst (engine_rst), .adv_q, .hit_valid (hit_valid[0]), .hit_bank (hit_bank[0]),
    .hit_tie (hit_tie[0]), .cfg_load, .cfg_win_lo, .cfg_win_hi, .cfg_bin_shift,
    .bank_valid (bank_valid[0]), .bank_kind (bank_kind[0]), .bank_bin (bank_bin[0]),
    .hit_count (hit_count[0])
  );

  cdr_bin u_bin_mutant (
    .clk, .rst (engine_rst), .adv_q, .hit_valid (hit_valid[1]), .hit_bank (hit_bank[1]),
    .hit_tie (hit_tie[1]), .cfg_load, .cfg_win_lo, .cfg_win_hi, .cfg_bin_shift,
    .bank_valid (bank_valid[1]), .bank_kind (bank_kind[1]), .bank_bin (bank_bin[1]),
    .hit_count (hit_count[1])
  );

  // Clock edges seen. The register pairs are equal until the first edge.
  logic gclk_ticked = 1'b0;
  logic div2_ticked = 1'b0;
  logic div4_ticked = 1'b0;
  logic clk_ticked = 1'b0;
  logic ticked;

  always_ff @(posedge gclk) gclk_ticked <= 1'b1;
  always_ff @(posedge clk_div2) div2_ticked <= 1'b1;
  always_ff @(posedge clk_div4) div4_ticked <= 1'b1;
  always_ff @(posedge clk) clk_ticked <= 1'b1;

  assign ticked = gclk_ticked || div2_ticked || div4_ticked || clk_ticked;

  // Core reset, as in the loop and phase proofs
  logic gclk_reset = 1'b0;
  logic div2_reset = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge gclk) begin
    if (core_rst)
      gclk_reset <= 1'b1;
    if (core_rst && gclk_reset && div2_reset)
      settled <= 1'b1;
  end

  always_ff @(posedge clk_div2) begin
    if (core_rst)
      div2_reset <= 1'b1;
  end

  logic [4:0] index;

  assign index = u_original.position_now[0][10:6];

  always_comb begin
    if (!settled)
      assume (core_rst);
    if (settled) begin
      assume (u_original.u_phase.position >= -22'sh05_0000 && u_original.u_phase.position < 22'sh0F_8000);
      assume (!(index >= 5'd15 && index <= 5'd26 && u_original.u_phase.in_word[0]));
      for (int k = 1; k < S; k++) begin
        assume (!u_original.u_phase.in_word[k] || u_original.u_phase.in_word[k-1]);
        assume (!u_original.instant_valid_1[k] || u_original.instant_valid_1[k-1]);
      end
    end
  end

  always_comb begin
    if (gclk_ticked) begin
      for (int k = 1; k < S; k++)
        assert (!u_original.instant_valid_2[k] || u_original.instant_valid_2[k-1]);
    end
  end

  // register pairs
  `include "mutant0_core_regs.svh"

  // Slot 0's samples and level
  always_comb begin
    if (u_original.instant_valid_1[0])
      assert (u_original.g_interp[0].u_interp.sample_low == u_mutant.g_interp[0].u_interp.sample_low);
    if (u_original.instant_valid_2[0])
      assert (u_original.g_interp[0].u_interp.level == u_mutant.g_interp[0].u_interp.level);
    if (u_original.instant_valid_3[0]) begin
      assert (u_original.u_classify.decision_3[0] == u_mutant.u_classify.decision_3[0]);
      assert (u_original.u_adapt.level_3[0] == u_mutant.u_adapt.level_3[0]);
    end
    for (int k = 1; k < S; k++) begin
      assert (u_original.u_classify.decision_3[k] == u_mutant.u_classify.decision_3[k]);
      assert (u_original.u_adapt.level_3[k] == u_mutant.u_adapt.level_3[k]);
    end
  end

  // Transitions of slots 0 and 1, which read slot 0's decision
  for (genvar k = 0; k < S; k++) begin : g_slot
    always_comb begin
      if (k >= 2 || u_original.u_classify.transition_3[k] || u_original.u_classify.symmetric_3[k]) begin
        assert (u_original.u_classify.rising_3[k] == u_mutant.u_classify.rising_3[k]);
        assert (u_original.u_classify.triple_3[k] == u_mutant.u_classify.triple_3[k]);
        assert (u_original.u_classify.bank_3[k] == u_mutant.u_classify.bank_3[k]);
        assert (u_original.u_classify.select_3[k] == u_mutant.u_classify.select_3[k]);
      end
      if (k >= 2 || u_original.u_classify.symmetric_3[k])
        assert (u_original.u_phase_detect.centred_3[k] == u_mutant.u_phase_detect.centred_3[k]);
      if (k >= 2 || u_original.u_slicer.transition_4[k]) begin
        assert (u_original.u_slicer.rising_4[k] == u_mutant.u_slicer.rising_4[k]);
        assert (u_original.u_slicer.select_4[k] == u_mutant.u_slicer.select_4[k]);
        assert (u_original.u_slicer.bank_4[k] == u_mutant.u_slicer.bank_4[k]);
        assert (u_original.u_slicer.found_4[k] == u_mutant.u_slicer.found_4[k]);
      end
      if (k >= 2 || u_original.u_slicer.transition_5[k]) begin
        assert (u_original.u_slicer.numerator_5[k] == u_mutant.u_slicer.numerator_5[k]);
        assert (u_original.u_slicer.denominator_5[k] == u_mutant.u_slicer.denominator_5[k]);
        assert (u_original.u_slicer.base_5[k] == u_mutant.u_slicer.base_5[k]);
        assert (u_original.u_slicer.found_5[k] == u_mutant.u_slicer.found_5[k]);
        assert (u_original.u_slicer.bank_5[k] == u_mutant.u_slicer.bank_5[k]);
      end
      if (k >= 2 || u_original.u_slicer.transition_6[k]) begin
        assert (u_original.u_slicer.base_6[k] == u_mutant.u_slicer.base_6[k]);
        assert (u_original.u_slicer.found_6[k] == u_mutant.u_slicer.found_6[k]);
        assert (u_original.u_slicer.bank_6[k] == u_mutant.u_slicer.bank_6[k]);
      end
      if (k >= 2 || u_original.u_slicer.transition_7[k]) begin
        assert (u_original.u_slicer.base_7[k] == u_mutant.u_slicer.base_7[k]);
        assert (u_original.u_slicer.found_7[k] == u_mutant.u_slicer.found_7[k]);
        assert (u_original.u_slicer.bank_7[k] == u_mutant.u_slicer.bank_7[k]);
      end
      if (k >= 2 || u_original.u_slicer.transition_8[k]) begin
        assert (u_original.u_slicer.base_8[k] == u_mutant.u_slicer.base_8[k]);
        assert (u_original.u_slicer.found_8[k] == u_mutant.u_slicer.found_8[k]);
        assert (u_original.u_slicer.bank_8[k] == u_mutant.u_slicer.bank_8[k]);
      end
      if (k >= 2 || hit_valid[0][k]) begin
        assert (hit_bank[0][4*k +: 4] == hit_bank[1][4*k +: 4]);
        assert (hit_tie[0][13*k +: 13] == hit_tie[1][13*k +: 13]);
      end
      if (k >= 2 || u_bin_original.slot_valid[k]) begin
        assert (u_bin_original.slot_bank[k] == u_bin_mutant.slot_bank[k]);
        assert (u_bin_original.slot_kind[k] == u_bin_mutant.slot_kind[k]);
        assert (u_bin_original.slot_bin[k] == u_bin_mutant.slot_bin[k]);
      end
    end
  end

  // Slot 0 and 1 crossing pairs and dividers
  for (genvar k = 0; k < 2; k++) begin : g_divider
    always_comb begin
      if (u_original.u_slicer.transition_4[k])
        assert (u_original.u_slicer.g_slot[k].lowest_4 == u_mutant.u_slicer.g_slot[k].lowest_4);
      if (u_original.u_slicer.transition_6[k]) begin
        assert (u_original.u_slicer.g_divider[k].u_divider.zero_1 == u_mutant.u_slicer.g_divider[k].u_divider.zero_1);
        assert (u_original.u_slicer.g_divider[k].u_divider.full_1 == u_mutant.u_slicer.g_divider[k].u_divider.full_1);
        assert (u_original.u_slicer.g_divider[k].u_divider.remainder_1 == u_mutant.u_slicer.g_divider[k].u_divider.remainder_1);
        assert (u_original.u_slicer.g_divider[k].u_divider.divisor_1 == u_mutant.u_slicer.g_divider[k].u_divider.divisor_1);
        assert (u_original.u_slicer.g_divider[k].u_divider.quotient_1 == u_mutant.u_slicer.g_divider[k].u_divider.quotient_1);
      end
      if (u_original.u_slicer.transition_7[k]) begin
        assert (u_original.u_slicer.g_divider[k].u_divider.zero_2 == u_mutant.u_slicer.g_divider[k].u_divider.zero_2);
        assert (u_original.u_slicer.g_divider[k].u_divider.full_2 == u_mutant.u_slicer.g_divider[k].u_divider.full_2);
        assert (u_original.u_slicer.g_divider[k].u_divider.remainder_2 == u_mutant.u_slicer.g_divider[k].u_divider.remainder_2);
        assert (u_original.u_slicer.g_divider[k].u_divider.divisor_2 == u_mutant.u_slicer.g_divider[k].u_divider.divisor_2);
        assert (u_original.u_slicer.g_divider[k].u_divider.quotient_2 == u_mutant.u_slicer.g_divider[k].u_divider.quotient_2);
      end
      if (u_original.u_slicer.transition_8[k])
        assert (u_original.u_slicer.g_divider[k].u_divider.fraction == u_mutant.u_slicer.g_divider[k].u_divider.fraction);
    end
  end

  // ports
  always_comb begin
    assert (beat_valid[0] == beat_valid[1]);
    assert (beat_data[0] == beat_data[1]);
    assert (hit_valid[0] == hit_valid[1]);
    assert (hit_nocross[0] == hit_nocross[1]);
    assert (slip[0] == slip[1]);
    assert (cur_period[0] == cur_period[1]);
    assert (cur_thresh[0] == cur_thresh[1]);
    assert (bank_valid[0] == bank_valid[1]);
    assert (bank_kind[0] == bank_kind[1]);
    assert (bank_bin[0] == bank_bin[1]);
    assert (hit_count[0] == hit_count[1]);
  end

endmodule
