// Threshold adaptation
//
// The levels and decisions of a four-word group are summed per decided level on
// gclk, and the deviation of each sum from its level is formed once the group's
// last word is in. The levels step by that deviation at the next clk_div4 edge,
// and their midpoints become the thresholds at the group boundary after that, so
// that group g first steers word 4g+12.
module cdr_adapt (
  input  logic                                gclk,
  input  logic                                clk_div4,
  input  logic                                core_rst,
  input  logic                                word_valid,
  input  logic [cdr_pkg::UI_SLOTS-1:0][13:0]  level_2,
  input  logic [cdr_pkg::UI_SLOTS-1:0]        instant_valid_3,
  input  logic [cdr_pkg::UI_SLOTS-1:0][1:0]   decision_3,
  input  logic                                adapt_en,
  input  logic [3:0]                          ka,
  input  logic [23:0]                         fixed_thresholds,
  input  logic [31:0]                         start_levels,
  output logic [23:0]                         thresholds
);

  localparam int S = cdr_pkg::UI_SLOTS;
  localparam logic [13:0] LEVEL_MAX = 14'd16320;
  localparam logic signed [20:0] LEVEL_LIMIT = 21'sd16320;

  logic [S-1:0][13:0]  level_3;
  logic                div4_toggle;
  logic                div4_seen;
  logic                group_second;
  logic                group_last;
  logic [3:0][15:0]    word_total;
  logic [3:0][2:0]     word_count;
  logic [3:0][17:0]    group_total;
  logic [3:0][4:0]     group_count;
  logic signed [19:0]  deviation [4];
  logic signed [20:0]  stepped [4];
  logic [3:0][13:0]    target;
  logic [3:0][13:0]    start_target;
  logic [23:0]         midpoints;
  logic [23:0]         start_midpoints;

  always_ff @(posedge gclk) begin
    level_3 <= level_2;
  end

  // Group position from the clk_div4 edges: the edge at which word 4g+1 enters is
  // a clk_div4 edge, so group_last is high in the cycle before word 4g+4 enters.
  always_ff @(posedge clk_div4) begin
    if (core_rst)
      div4_toggle <= 1'b0;
    else
      div4_toggle <= !div4_toggle;
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      div4_seen <= 1'b0;
      group_second <= 1'b0;
      group_last <= 1'b0;
    end else begin
      div4_seen <= div4_toggle;
      group_second <= div4_toggle != div4_seen;
      group_last <= group_second;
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

  // Word 4g is in the sum stage when word 4g+4 enters, so the group sums restart
  // at that edge and hold the whole of group g-1 just before it.
  always_ff @(posedge gclk) begin
    for (int d = 0; d < 4; d++) begin
      if (core_rst) begin
        group_total[d] <= '0;
        group_count[d] <= '0;
      end else if (group_last) begin
        group_total[d] <= {2'b00, word_total[d]};
        group_count[d] <= {2'b00, word_count[d]};
      end else begin
        group_total[d] <= group_total[d] + {2'b00, word_total[d]};
        group_count[d] <= group_count[d] + {2'b00, word_count[d]};
      end
    end
  end

  // The deviation is loaded only at the edge that closes a group, so it holds
  // steady over the clk_div4 edge that reads it.
  always_ff @(posedge gclk) begin
    for (int d = 0; d < 4; d++) begin
      if (group_last)
        deviation[d] <= {2'b00, group_total[d]} - {15'd0, group_count[d]} * {6'd0, target[d]};
    end
  end

  // level update
  for (genvar d = 0; d < 4; d++) begin : g_step
    assign stepped[d] = {7'd0, target[d]} + {deviation[d][19], deviation[d] >>> ka};
  end

  always_ff @(posedge clk_div4) begin
    for (int d = 0; d < 4; d++) begin
      if (core_rst)
        target[d] <= start_target[d];
      else if (adapt_en && stepped[d] < 21'sd0)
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

  always_ff @(posedge gclk) begin
    if (core_rst)
      thresholds <= adapt_en ? start_midpoints : fixed_thresholds;
    else if (group_last && word_valid)
      thresholds <= adapt_en ? midpoints : fixed_thresholds;
  end

endmodule
