// Slicer
//
// Every sample is compared with the three thresholds of its own word, and the
// flags are kept for two earlier words, since a crossing can lie up to T + 5
// samples before its transition's instant. For each transition the lowest sample
// pair between the two instants whose flags change in the transition's direction
// at its selected threshold is searched. A divider pipelined over three stages
// interpolates the crossing to 6 fractional bits, and the time-interval error
// follows in a stage of its own.
module cdr_slicer (
  input  logic                                gclk,
  input  logic                                core_rst,
  input  logic [15:0][7:0]                    samples_0,
  input  logic                                word_valid_2,
  input  logic                                word_valid_3,
  input  logic [23:0]                         thresholds_2,
  input  logic [23:0]                         thresholds_3,
  input  logic [cdr_pkg::UI_SLOTS-1:0]        instant_valid_2,
  input  logic [cdr_pkg::UI_SLOTS-1:0][10:0]  position_2,
  input  logic [cdr_pkg::UI_SLOTS-1:0]        transition_3,
  input  logic [cdr_pkg::UI_SLOTS-1:0]        rising_3,
  input  logic [cdr_pkg::UI_SLOTS-1:0][1:0]   select_3,
  input  logic [cdr_pkg::UI_SLOTS-1:0][3:0]   bank_3,
  output logic [cdr_pkg::UI_SLOTS-1:0]        hit_valid,
  output logic [cdr_pkg::UI_SLOTS-1:0][3:0]   hit_bank,
  output logic [cdr_pkg::UI_SLOTS-1:0][12:0]  hit_tie,
  output logic [cdr_pkg::UI_SLOTS-1:0]        hit_nocross
);

  localparam int S = cdr_pkg::UI_SLOTS;

  // Slot 0 starts at the last instant of an earlier word, which lies above
  // -17.5 samples in the current word's frame, so the lowest pair is j = -18 and
  // the word before the previous one contributes its last two samples.
  localparam int FIRST = -18;
  localparam int EARLIER = -16 - FIRST;
  localparam int SPAN = 16 - FIRST;

  function automatic logic [7:0] threshold_of(input logic [23:0] set, input logic [1:0] select);
    logic [7:0] chosen;
    case (select)
      2'd0: chosen = set[7:0];
      2'd1: chosen = set[15:8];
      default: chosen = set[23:16];
    endcase
    return chosen;
  endfunction

  function automatic logic flag_of(input logic [2:0] flags, input logic [1:0] select);
    logic chosen;
    case (select)
      2'd0: chosen = flags[0];
      2'd1: chosen = flags[1];
      default: chosen = flags[2];
    endcase
    return chosen;
  endfunction

  logic [15:0][7:0]        samples_1;
  logic [15:0][7:0]        samples_2;
  logic [15:0][7:0]        samples_3;

  logic [15:0][2:0]        flag_now;
  logic [15:0][2:0]        flags_current;
  logic [15:0][2:0]        flags_previous;
  logic [EARLIER-1:0][2:0] flags_earlier;
  logic [SPAN-1:0][2:0]    flag_window;

  logic signed [12:0]      last_position;
  logic signed [12:0]      final_position;

  logic [S-1:0]            found_4;
  logic [S-1:0]            transition_4;
  logic [S-1:0]            rising_4;
  logic [S-1:0][1:0]       select_4;
  logic [S-1:0][3:0]       bank_4;

  logic [15:0][7:0]        crossing_current;
  logic [15:0][7:0]        crossing_previous;
  logic [EARLIER-1:0][7:0] crossing_earlier;
  logic [SPAN-1:0][7:0]    sample_window;
  logic [23:0]             thresholds_current;
  logic [23:0]             thresholds_previous;
  logic [23:0]             thresholds_earlier;

  logic signed [8:0]       numerator_5 [S];
  logic signed [8:0]       denominator_5 [S];
  logic signed [12:0]      base_5 [S];
  logic [S-1:0]            found_5;
  logic [S-1:0]            transition_5;
  logic [S-1:0][3:0]       bank_5;

  logic signed [12:0]      base_6 [S];
  logic [S-1:0]            found_6;
  logic [S-1:0]            transition_6;
  logic [S-1:0][3:0]       bank_6;

  logic signed [12:0]      base_7 [S];
  logic [S-1:0]            found_7;
  logic [S-1:0]            transition_7;
  logic [S-1:0][3:0]       bank_7;

  logic signed [12:0]      base_8 [S];
  logic [S-1:0]            found_8;
  logic [S-1:0]            transition_8;
  logic [S-1:0][3:0]       bank_8;
  logic [5:0]              fraction_8 [S];

  // sample delay to the comparators and the crossing selectors
  always_ff @(posedge gclk) begin
    samples_1 <= samples_0;
    samples_2 <= samples_1;
    samples_3 <= samples_2;
  end

  // comparators and flag history
  for (genvar i = 0; i < 16; i++) begin : g_compare
    for (genvar t = 0; t < 3; t++) begin : g_threshold
      assign flag_now[i][t] = samples_2[i] >= thresholds_2[8*t +: 8];
    end
  end

  always_ff @(posedge gclk) begin
    if (word_valid_2) begin
      flags_current <= flag_now;
      flags_previous <= flags_current;
      flags_earlier <= flags_previous[15:16-EARLIER];
    end
  end

  assign flag_window = {flags_current, flags_previous, flags_earlier};

  // Instant positions in the current word's frame: the last instant of an
  // earlier word is kept 1024 lower for every word since.
  always_comb begin
    final_position = last_position;
    for (int k = 0; k < S; k++) begin
      if (instant_valid_2[k])
        final_position = {{2{position_2[k][10]}}, position_2[k]};
    end
  end

  always_ff @(posedge gclk) begin
    if (word_valid_2)
      last_position <= final_position - 13'sd1024;
  end

  // samples and thresholds of the crossing words
  always_ff @(posedge gclk) begin
    if (word_valid_3) begin
      crossing_current <= samples_3;
      crossing_previous <= crossing_current;
      crossing_earlier <= crossing_previous[15:16-EARLIER];
      thresholds_current <= thresholds_3;
      thresholds_previous <= thresholds_current;
      thresholds_earlier <= thresholds_previous;
    end
  end

  assign sample_window = {crossing_current, crossing_previous, crossing_earlier};

  // Each slot searches pairs j = LOW..14. Only slot 0 can start in an earlier
  // word, since the other slots start at the instant before them, at -5 or later.
  for (genvar k = 0; k < S; k++) begin : g_slot
    localparam int LOW = k == 0 ? FIRST : -5;
    localparam int COUNT = 15 - LOW;

    logic signed [12:0] start;
    logic signed [12:0] finish;
    logic signed [6:0]  window_first;
    logic signed [6:0]  window_last;
    logic [COUNT-1:0]   window_now;
    logic [COUNT-1:0]   window_3;
    logic signed [12:0] ends_sum_3;
    logic [COUNT:0]     flag;
    logic [COUNT-1:0]   candidates;
    logic [COUNT-1:0]   lowest_4;
    logic signed [12:0] ends_sum_4;
    logic [7:0]         sample_low;
    logic [7:0]         sample_high;
    logic [5:0]         pair_index;
    logic               in_current;
    logic               in_previous;
    logic [23:0]        word_thresholds;
    logic [7:0]         level;
    logic signed [8:0]  low_signed;
    logic signed [8:0]  high_signed;
    logic signed [8:0]  level_signed;
    logic signed [12:0] pair_base;

    // search window, from the instant before to this one
    if (k == 0) begin : g_first
      assign start = last_position;
    end else begin : g_next
      assign start = {{2{position_2[k-1][10]}}, position_2[k-1]};
    end
    assign finish = {{2{position_2[k][10]}}, position_2[k]};
    assign window_first = 7'(start >>> 6);
    assign window_last = 7'((finish + 13'sd63) >>> 6) - 7'sd1;

    for (genvar p = 0; p < COUNT; p++) begin : g_pair
      localparam logic signed [6:0] PAIR = 7'(p + LOW);
      assign window_now[p] = window_first <= PAIR && PAIR <= window_last;
    end

    always_ff @(posedge gclk) begin
      window_3 <= window_now;
      ends_sum_3 <= start + finish;
    end

    // lowest flagged pair in the window
    for (genvar i = 0; i <= COUNT; i++) begin : g_flag
      assign flag[i] = flag_of(flag_window[i + LOW - FIRST], select_3[k]);
    end

    for (genvar p = 0; p < COUNT; p++) begin : g_candidate
      assign candidates[p] = window_3[p] & (rising_3[k] ? !flag[p] & flag[p+1] : flag[p] & !flag[p+1]);
    end

    always_ff @(posedge gclk) begin
      lowest_4 <= candidates & (~candidates + 1'b1);
      found_4[k] <= candidates != '0;
      ends_sum_4 <= ends_sum_3;
    end

    // fraction operands
    always_comb begin
      sample_low = '0;
      sample_high = '0;
      pair_index = '0;
      for (int p = 0; p < COUNT; p++) begin
        if (lowest_4[p]) begin
          sample_low = sample_low | sample_window[p + LOW - FIRST];
          sample_high = sample_high | sample_window[p + LOW - FIRST + 1];
          pair_index = pair_index | 6'(p);
        end
      end
    end

    assign in_current = lowest_4[COUNT-1:-LOW] != '0;
    if (LOW < -16) begin : g_three_words
      assign in_previous = lowest_4[-LOW-1:-LOW-16] != '0;
    end else begin : g_two_words
      assign in_previous = 1'b1;
    end
    assign word_thresholds = in_current ? thresholds_current : in_previous ? thresholds_previous : thresholds_earlier;
    assign level = threshold_of(word_thresholds, select_4[k]);

    assign low_signed = {1'b0, sample_low};
    assign high_signed = {1'b0, sample_high};
    assign level_signed = {1'b0, level};
    assign pair_base = {pair_index, 7'd0} + 13'(128 * LOW);

    always_ff @(posedge gclk) begin
      numerator_5[k] <= rising_4[k] ? level_signed - low_signed : low_signed - level_signed;
      denominator_5[k] <= rising_4[k] ? high_signed - low_signed : low_signed - high_signed;
      base_5[k] <= pair_base - ends_sum_4;
    end
  end

  always_ff @(posedge gclk) begin
    rising_4 <= rising_3;
    select_4 <= select_3;
    bank_4 <= bank_3;
    if (core_rst)
      transition_4 <= '0;
    else
      transition_4 <= transition_3;
  end

  always_ff @(posedge gclk) begin
    found_5 <= found_4;
    bank_5 <= bank_4;
    if (core_rst)
      transition_5 <= '0;
    else
      transition_5 <= transition_4;
  end

  // fraction, three stages
  for (genvar k = 0; k < S; k++) begin : g_divider
    cdr_divider u_divider (
      .gclk        (gclk),
      .numerator   (numerator_5[k]),
      .denominator (denominator_5[k]),
      .fraction    (fraction_8[k])
    );
  end

  always_ff @(posedge gclk) begin
    base_6 <= base_5;
    found_6 <= found_5;
    bank_6 <= bank_5;
    base_7 <= base_6;
    found_7 <= found_6;
    bank_7 <= bank_6;
    base_8 <= base_7;
    found_8 <= found_7;
    bank_8 <= bank_7;
    if (core_rst) begin
      transition_6 <= '0;
      transition_7 <= '0;
      transition_8 <= '0;
    end else begin
      transition_6 <= transition_5;
      transition_7 <= transition_6;
      transition_8 <= transition_7;
    end
  end

  // time-interval error
  always_ff @(posedge gclk) begin
    for (int k = 0; k < S; k++)
      hit_tie[k] <= found_8[k] ? base_8[k] + {6'd0, fraction_8[k], 1'b0} : '0;
    hit_bank <= bank_8;
    if (core_rst) begin
      hit_valid <= '0;
      hit_nocross <= '0;
    end else begin
      hit_valid <= transition_8;
      hit_nocross <= transition_8 & ~found_8;
    end
  end

endmodule
