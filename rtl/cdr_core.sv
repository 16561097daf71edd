// Clock-recovery core
//
// A record word enters the first stage at each gclk edge that carries one, the
// phase accumulator places up to four UI instants in it, and the interpolators,
// classifier and phase detector turn them into decisions and an error sum per
// word. The loop filter on clk_div2 and the adaptation on clk_div4 close their
// loops into the phase accumulator and the thresholds, while the slicer finds each
// transition's crossing, so that every word leaves as one beat and up to four hits
// CORE_DEPTH edges after it entered.
module cdr_core (
  input  logic         gclk,
  input  logic         clk_div2,
  input  logic         clk_div4,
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
  output logic         beat_valid,
  output logic [63:0]  beat_data,
  output logic [3:0]   hit_valid,
  output logic [15:0]  hit_bank,
  output logic [51:0]  hit_tie,
  output logic [3:0]   hit_nocross,
  output logic         slip,
  output logic [19:0]  cur_period,
  output logic [23:0]  cur_thresh
);

  localparam int S = cdr_pkg::UI_SLOTS;

  // configuration
  logic [4:0]  kp;
  logic [4:0]  ki;
  logic        loop_en;
  logic [23:0] fixed_thresholds;
  logic        adapt_en;
  logic [3:0]  ka;
  logic [23:0] crossing_table;

  // pipeline
  logic [8:0]             word_valid_stage;
  logic [15:0][7:0]       current;
  logic [4:0][7:0]        earlier;
  logic [20:0][7:0]       window;
  logic [23:0]            thresholds_2;
  logic [23:0]            thresholds_3;
  logic [S-1:0][10:0]     position_now;
  logic [S-1:0][10:0]     position_1;
  logic [S-1:0][10:0]     position_2;
  logic [S-1:0][10:0]     position_3;
  logic [S-1:0][10:0]     position_4;
  logic [S-1:0][10:0]     position_5;
  logic [S-1:0][10:0]     position_6;
  logic [S-1:0][10:0]     position_7;
  logic [S-1:0][10:0]     position_8;
  logic [S-1:0]           instant_valid_1;
  logic [S-1:0]           instant_valid_2;
  logic [S-1:0]           instant_valid_3;
  logic [S-1:0]           instant_valid_4;
  logic [S-1:0]           instant_valid_5;
  logic [S-1:0]           instant_valid_6;
  logic [S-1:0]           instant_valid_7;
  logic [S-1:0]           instant_valid_8;
  logic                   slip_1;
  logic [8:2]             slip_stage;
  logic [15:0]            sequence_number;

  // unit connections
  logic [19:0]            loop_period;
  logic [21:0]            loop_period_triple;
  logic [20:0]            next_jump;
  logic signed [16:0]     next_correction;
  logic [S-1:0][13:0]     level_2;
  logic [S-1:0][1:0]      decision;
  logic [S-1:0][1:0]      select_now;
  logic [S-1:0][1:0]      decision_3;
  logic [S-1:0]           transition_3;
  logic [S-1:0]           symmetric_3;
  logic [S-1:0]           rising_3;
  logic [S-1:0]           triple_3;
  logic [S-1:0][3:0]      bank_3;
  logic [S-1:0][1:0]      select_3;
  logic signed [19:0]     word_sum;
  logic [2:0]             word_instants_3;
  logic [2:0]             word_marginal;
  logic [S-1:0]           slot_hit_valid;
  logic [S-1:0][3:0]      slot_hit_bank;
  logic [S-1:0][12:0]     slot_hit_tie;
  logic [S-1:0]           slot_hit_nocross;
  logic [3:0][10:0]       beat_positions;

  // configuration, loaded at the start of a record and at a commit
  always_ff @(posedge gclk) begin
    if (core_rst || cfg_take) begin
      kp <= cfg_kp;
      ki <= cfg_ki;
      loop_en <= cfg_loop_en;
      fixed_thresholds <= cfg_thresh;
      adapt_en <= cfg_adapt_en;
      ka <= cfg_ka;
      crossing_table <= cfg_xtable;
    end
  end

  // first stage: the word and the last five samples of the word before it
  always_ff @(posedge gclk) begin
    if (word_valid) begin
      current <= word_data;
      earlier <= current[15:11];
    end
  end

  assign window = {current, earlier};

  always_ff @(posedge gclk) begin
    if (core_rst)
      word_valid_stage <= '0;
    else
      word_valid_stage <= {word_valid_stage[7:0], word_valid};
  end

  always_ff @(posedge gclk) begin
    thresholds_3 <= thresholds_2;
  end

  // phase accumulator and loop
  cdr_phase u_phase (
    .gclk               (gclk),
    .core_rst           (core_rst),
    .word_valid_0       (word_valid_stage[0]),
    .loop_period        (loop_period),
    .loop_period_triple (loop_period_triple),
    .next_jump          (next_jump),
    .next_correction    (next_correction),
    .position_now       (position_now),
    .position_1         (position_1),
    .instant_valid_1    (instant_valid_1),
    .slip_1             (slip_1)
  );

  // The valid instants of a word are a prefix of its slots.
  always_comb begin
    word_instants_3 = '0;
    for (int k = 0; k < S; k++)
      word_instants_3 = word_instants_3 + 3'(instant_valid_3[k]);
  end

  cdr_loop u_loop (
    .gclk            (gclk),
    .clk_div2        (clk_div2),
    .core_rst        (core_rst),
    .word_sum        (word_sum),
    .word_sum_valid  (word_valid_stage[3]),
    .word_instants   (word_instants_3),
    .word_marginal   (word_marginal),
    .kp              (kp),
    .ki              (ki),
    .loop_en         (loop_en),
    .start_period    (cfg_period),
    .period          (loop_period),
    .period_triple   (loop_period_triple),
    .next_jump       (next_jump),
    .next_correction (next_correction)
  );

  // interpolation and decision
  for (genvar k = 0; k < S; k++) begin : g_interp
    cdr_interp u_interp (
      .gclk       (gclk),
      .window     (window),
      .position   (position_now[k]),
      .thresholds (thresholds_2),
      .level      (level_2[k]),
      .decision   (decision[k])
    );
  end

  cdr_classify u_classify (
    .gclk           (gclk),
    .core_rst       (core_rst),
    .instant_valid  (instant_valid_2),
    .decision       (decision),
    .crossing_table (crossing_table),
    .select_now     (select_now),
    .decision_3     (decision_3),
    .transition_3   (transition_3),
    .symmetric_3    (symmetric_3),
    .rising_3       (rising_3),
    .triple_3       (triple_3),
    .bank_3         (bank_3),
    .select_3       (select_3)
  );

  cdr_phase_detect u_phase_detect (
    .gclk          (gclk),
    .instant_valid (instant_valid_2),
    .level         (level_2),
    .select_now    (select_now),
    .thresholds    (thresholds_2),
    .symmetric_3   (symmetric_3),
    .rising_3      (rising_3),
    .triple_3      (triple_3),
    .word_sum      (word_sum),
    .word_marginal (word_marginal)
  );

  cdr_adapt u_adapt (
    .gclk             (gclk),
    .clk_div4         (clk_div4),
    .core_rst         (core_rst),
    .word_valid_1     (word_valid_stage[1]),
    .level_2          (level_2),
    .instant_valid_3  (instant_valid_3),
    .decision_3       (decision_3),
    .adapt_en         (adapt_en),
    .ka               (ka),
    .fixed_thresholds (fixed_thresholds),
    .start_levels     (cfg_levels),
    .thresholds_2     (thresholds_2)
  );

  // crossings
  cdr_slicer u_slicer (
    .gclk            (gclk),
    .core_rst        (core_rst),
    .samples_0       (current),
    .word_valid_2    (word_valid_stage[2]),
    .word_valid_3    (word_valid_stage[3]),
    .thresholds_2    (thresholds_2),
    .thresholds_3    (thresholds_3),
    .instant_valid_2 (instant_valid_2),
    .position_2      (position_2),
    .transition_3    (transition_3),
    .rising_3        (rising_3),
    .select_3        (select_3),
    .bank_3          (bank_3),
    .hit_valid       (slot_hit_valid),
    .hit_bank        (slot_hit_bank),
    .hit_tie         (slot_hit_tie),
    .hit_nocross     (slot_hit_nocross)
  );

  // instants to the output stage
  always_ff @(posedge gclk) begin
    position_2 <= position_1;
    position_3 <= position_2;
    position_4 <= position_3;
    position_5 <= position_4;
    position_6 <= position_5;
    position_7 <= position_6;
    position_8 <= position_7;
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      instant_valid_2 <= '0;
      instant_valid_3 <= '0;
      instant_valid_4 <= '0;
      instant_valid_5 <= '0;
      instant_valid_6 <= '0;
      instant_valid_7 <= '0;
      instant_valid_8 <= '0;
      slip_stage <= '0;
    end else begin
      instant_valid_2 <= instant_valid_1;
      instant_valid_3 <= instant_valid_2;
      instant_valid_4 <= instant_valid_3;
      instant_valid_5 <= instant_valid_4;
      instant_valid_6 <= instant_valid_5;
      instant_valid_7 <= instant_valid_6;
      instant_valid_8 <= instant_valid_7;
      slip_stage <= {slip_stage[7:2], slip_1};
    end
  end

  // output stage
  for (genvar k = 0; k < 4; k++) begin : g_beat
    if (k < S) begin : g_slot
      assign beat_positions[k] = instant_valid_8[k] ? position_8[k] : '0;
    end else begin : g_unused
      assign beat_positions[k] = '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst)
      sequence_number <= '0;
    else if (word_valid_stage[8])
      sequence_number <= sequence_number + 16'd1;
  end

  always_ff @(posedge gclk) begin
    beat_data <= {4'(instant_valid_8), sequence_number, beat_positions[3], beat_positions[2], beat_positions[1], beat_positions[0]};
    if (core_rst) begin
      beat_valid <= 1'b0;
      slip <= 1'b0;
    end else begin
      beat_valid <= instant_valid_8[0];
      slip <= slip_stage[8];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_hit
    if (k < S) begin : g_slot
      assign hit_valid[k] = slot_hit_valid[k];
      assign hit_bank[4*k +: 4] = slot_hit_bank[k];
      assign hit_tie[13*k +: 13] = slot_hit_tie[k];
      assign hit_nocross[k] = slot_hit_nocross[k];
    end else begin : g_unused
      assign hit_valid[k] = 1'b0;
      assign hit_bank[4*k +: 4] = '0;
      assign hit_tie[13*k +: 13] = '0;
      assign hit_nocross[k] = 1'b0;
    end
  end

  assign cur_period = loop_period;
  assign cur_thresh = thresholds_2;

endmodule
