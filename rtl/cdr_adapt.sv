// Threshold adaptation
//
// The levels and decisions of a word are summed per decided level and added into
// the group sums on gclk. Once the group's last word is in, the sums are held, and
// the deviation of each from its level is formed and scaled over the next three
// edges. The levels step by it at the following clk_div4 edge, and their midpoints
// become the threshold set of the word entering the decision stage next, so that
// group g first steers word 4g+12.
module cdr_adapt (
  input  logic                                gclk,
  input  logic                                clk_div4,
  input  logic                                core_rst,
  input  logic                                word_valid_1,
  input  logic [cdr_pkg::UI_SLOTS-1:0][13:0]  level_2,
  input  logic [cdr_pkg::UI_SLOTS-1:0]        instant_valid_3,
  input  logic [cdr_pkg::UI_SLOTS-1:0][1:0]   decision_3,
  input  logic                                adapt_en,
  input  logic [3:0]                          ka,
  input  logic [23:0]                         fixed_thresholds,
  input  logic [31:0]                         start_levels,
  output logic [23:0]                         thresholds_2
);

  localparam int S = cdr_pkg::UI_SLOTS;
  localparam logic [13:0] LEVEL_MAX = 14'd16320;
  localparam logic signed [19:0] LEVEL_LIMIT = 20'sd16320;

  logic [S-1:0][13:0]  level_3;
  logic                div4_toggle;
  logic                div4_seen;
  logic [1:0]          group_word;
  logic [3:0][15:0]    word_total;
  logic [3:0][2:0]     word_count;
  logic [3:0][15:0]    word_total_4;
  logic [3:0][2:0]     word_count_4;
  logic [3:0][17:0]    group_total;
  logic [3:0][4:0]     group_count;
  logic [3:0][17:0]    held_total;
  logic [3:0][4:0]     held_count;
  logic [3:0][17:0]    product;
  logic signed [18:0]  deviation [4];
  logic signed [18:0]  step [4];
  logic signed [19:0]  stepped [4];
  logic [3:0][13:0]    target;
  logic [3:0][13:0]    start_target;
  logic [23:0]         midpoints;
  logic [23:0]         start_midpoints;

  always_ff @(posedge gclk) begin
    level_3 <= level_2;
  end

  // Position in its group of the word in the first stage. The edge at which word
  // 4g+1 enters is a clk_div4 edge, and the toggle seen after it sets the count.
  always_ff @(posedge clk_div4) begin
    if (core_rst)
      div4_toggle <= 1'b0;
    else
      div4_toggle <= !div4_toggle;
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      div4_seen <= 1'b0;
      group_word <= 2'd3;
    end else begin
      div4_seen <= div4_toggle;
      group_word <= div4_toggle != div4_seen ? 2'd2 : group_word + 2'd1;
    end
  end

  // per-level sums of a word
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      word_total[d] = '0;
      word_count[d] = '0;
      for (int k = 0; k < S; k++) begin
        if (instant_valid_3[k] && decision_3[k] == 2'(d)) begin
          word_total[d] = word_total[d] + {2'b00, level_3[k]};
          word_count[d] = word_count[d] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    word_total_4 <= word_total;
    word_count_4 <= word_count;
  end

  // Word 4g reaches the group sums as word 4g+4 leaves the first stage, so the
  // sums restart at that edge and the whole of group g-1 is held there.
  always_ff @(posedge gclk) begin
    for (int d = 0; d < 4; d++) begin
      if (core_rst) begin
        group_total[d] <= '0;
        group_count[d] <= '0;
        held_total[d] <= '0;
        held_count[d] <= '0;
      end else if (group_word == 2'd0) begin
        group_total[d] <= {2'b00, word_total_4[d]};
        group_count[d] <= {2'b00, word_count_4[d]};
        held_total[d] <= group_total[d];
        held_count[d] <= group_count[d];
      end else begin
        group_total[d] <= group_total[d] + {2'b00, word_total_4[d]};
        group_count[d] <= group_count[d] + {2'b00, word_count_4[d]};
      end
    end
  end

  // Deviation from the level. The product waits for the level update of the group
  // before, which lands at the clk_div4 edge that the sums are held at.
  always_ff @(posedge gclk) begin
    for (int d = 0; d < 4; d++) begin
      product[d] <= {13'd0, held_count[d]} * {4'd0, target[d]};
      deviation[d] <= $signed({1'b0, held_total[d]}) - $signed({1'b0, product[d]});
    end
  end

  // The step is loaded only at the edge before the clk_div4 edge that reads it,
  // so it holds steady over that edge.
  always_ff @(posedge gclk) begin
    for (int d = 0; d < 4; d++) begin
      if (group_word == 2'd3)
        step[d] <= deviation[d] >>> ka;
    end
  end

  // level update
  for (genvar d = 0; d < 4; d++) begin : g_step
    assign stepped[d] = $signed({6'd0, target[d]}) + {step[d][18], step[d]};
  end

  always_ff @(posedge clk_div4) begin
    for (int d = 0; d < 4; d++) begin
      if (core_rst)
        target[d] <= start_target[d];
      else if (adapt_en && stepped[d] < 20'sd0)
        target[d] <= '0;
      else if (adapt_en && stepped[d] > LEVEL_LIMIT)
        target[d] <= LEVEL_MAX;
      else if (adapt_en)
        target[d] <= stepped[d][13:0];
    end
  end

  // thresholds
  for (genvar d = 0; d < 4; d++) begin : g_start
    assign start_target[d] = {start_levels[8*d +: 8], 6'd0};
  end

  for (genvar j = 0; j < 3; j++) begin : g_midpoint
    logic [14:0] pair;
    logic [14:0] start_pair;
    assign pair = {1'b0, target[j]} + {1'b0, target[j+1]};
    assign start_pair = {1'b0, start_target[j]} + {1'b0, start_target[j+1]};
    assign midpoints[8*j +: 8] = 8'(pair >> 7);
    assign start_midpoints[8*j +: 8] = 8'(start_pair >> 7);
  end

  // The set is loaded straight into the decision stage, since nothing before it
  // reads the thresholds. Word 4g+12 enters that stage two edges after the level
  // update of group g.
  always_ff @(posedge gclk) begin
    if (core_rst)
      thresholds_2 <= adapt_en ? start_midpoints : fixed_thresholds;
    else if (group_word == 2'd1 && word_valid_1)
      thresholds_2 <= adapt_en ? midpoints : fixed_thresholds;
  end

endmodule
