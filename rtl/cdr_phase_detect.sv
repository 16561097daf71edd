// Mueller-Muller phase detector
//
// For every symmetric transition the two interpolated levels around it are added
// and centred on the transition's threshold in the decision cycle. The next cycle
// weights that by 3 for a 0-3 transition, signs it by the direction and adds the
// slots into the word's error sum, which the loop filter registers. Beside the
// error, each instant whose level lies close to a threshold is counted for the
// loop filter's lock monitor.
module cdr_phase_detect (
  input  logic                                gclk,
  input  logic [cdr_pkg::UI_SLOTS-1:0]        instant_valid,
  input  logic [cdr_pkg::UI_SLOTS-1:0][13:0]  level,
  input  logic [cdr_pkg::UI_SLOTS-1:0][1:0]   select_now,
  input  logic [23:0]                         thresholds,
  input  logic [cdr_pkg::UI_SLOTS-1:0]        symmetric_3,
  input  logic [cdr_pkg::UI_SLOTS-1:0]        rising_3,
  input  logic [cdr_pkg::UI_SLOTS-1:0]        triple_3,
  output logic signed [19:0]                  word_sum,
  output logic [2:0]                          word_marginal
);

  localparam int S = cdr_pkg::UI_SLOTS;

  logic [13:0]              last_level;
  logic [13:0]              final_level;
  logic [S-1:0][13:0]       previous_level;
  logic [S-1:0][14:0]       level_pair;
  logic signed [16:0]       centred [S];
  logic signed [16:0]       centred_3 [S];
  logic signed [19:0]       error [S];
  logic signed [11:0]       margin;
  logic [S-1:0]             marginal;
  logic [S-1:0]             marginal_3;

  // level before each slot
  always_comb begin
    final_level = last_level;
    for (int k = 0; k < S; k++) begin
      if (instant_valid[k])
        final_level = level[k];
    end
  end

  always_ff @(posedge gclk) begin
    if (instant_valid[0])
      last_level <= final_level;
  end

  // Levels centred on each of the three thresholds, picked by the transition's
  // select, which comes late from the decision and the crossing table.
  for (genvar k = 0; k < S; k++) begin : g_centre
    logic signed [16:0] centred_on [3];

    if (k == 0) begin : g_first
      assign previous_level[k] = last_level;
    end else begin : g_next
      assign previous_level[k] = level[k-1];
    end
    assign level_pair[k] = {1'b0, previous_level[k]} + {1'b0, level[k]};

    for (genvar t = 0; t < 3; t++) begin : g_threshold
      assign centred_on[t] = {2'b00, level_pair[k]} - {2'b00, thresholds[8*t +: 8], 7'b0000000};
    end

    always_comb begin
      case (select_now[k])
        2'd0: centred[k] = centred_on[0];
        2'd1: centred[k] = centred_on[1];
        default: centred[k] = centred_on[2];
      endcase
    end

    always_ff @(posedge gclk) begin
      centred_3[k] <= centred[k];
    end
  end

  // Marginal instants. The band is a sixteenth of the span from T0 to T2 on
  // each side of every threshold, an eighth of the level spacing at the default
  // levels.
  assign margin = {2'b00, thresholds[23:16], 2'b00} - {2'b00, thresholds[7:0], 2'b00};

  for (genvar k = 0; k < S; k++) begin : g_margin
    logic [2:0] near;

    for (genvar t = 0; t < 3; t++) begin : g_threshold
      logic signed [14:0] offset;
      assign offset = {1'b0, level[k]} - {1'b0, thresholds[8*t +: 8], 6'b000000};
      assign near[t] = (offset < 15'(margin)) && (offset > -15'(margin));
    end

    assign marginal[k] = instant_valid[k] && (near != 3'b000);
  end

  always_ff @(posedge gclk) begin
    marginal_3 <= marginal;
  end

  always_comb begin
    word_marginal = '0;
    for (int k = 0; k < S; k++)
      word_marginal = word_marginal + 3'(marginal_3[k]);
  end

  // weight, sign and word sum
  for (genvar k = 0; k < S; k++) begin : g_error
    logic signed [19:0] single;
    logic signed [19:0] weighted;
    assign single = {{3{centred_3[k][16]}}, centred_3[k]};
    assign weighted = triple_3[k] ? single + (single <<< 1) : single;
    assign error[k] = !symmetric_3[k] ? '0 : rising_3[k] ? -weighted : weighted;
  end

  always_comb begin
    word_sum = '0;
    for (int k = 0; k < S; k++)
      word_sum = word_sum + error[k];
  end

endmodule
