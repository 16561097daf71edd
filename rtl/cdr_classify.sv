// Transition classifier
//
// Each slot's decision is paired with the decision before it, which for slot 0 is
// the last decision of an earlier word, and a change of level is a transition of
// one of 12 types. The crossing table gives each type its threshold, and a type is
// symmetric when that threshold is the one midway between its two levels.
module cdr_classify (
  input  logic                                gclk,
  input  logic                                core_rst,
  input  logic [cdr_pkg::UI_SLOTS-1:0]        instant_valid,
  input  logic [cdr_pkg::UI_SLOTS-1:0][1:0]   decision,
  input  logic [23:0]                         crossing_table,
  output logic [cdr_pkg::UI_SLOTS-1:0][1:0]   select_now,
  output logic [cdr_pkg::UI_SLOTS-1:0][1:0]   decision_3,
  output logic [cdr_pkg::UI_SLOTS-1:0]        transition_3,
  output logic [cdr_pkg::UI_SLOTS-1:0]        symmetric_3,
  output logic [cdr_pkg::UI_SLOTS-1:0]        rising_3,
  output logic [cdr_pkg::UI_SLOTS-1:0]        triple_3,
  output logic [cdr_pkg::UI_SLOTS-1:0][3:0]   bank_3,
  output logic [cdr_pkg::UI_SLOTS-1:0][1:0]   select_3
);

  localparam int S = cdr_pkg::UI_SLOTS;

  function automatic logic [3:0] bank_of(input logic [1:0] from_level, input logic [1:0] to_level);
    logic [3:0] bank;
    bank = {1'b0, from_level, 1'b0} + {2'b00, from_level} + {2'b00, to_level};
    if (to_level > from_level)
      bank = bank - 4'd1;
    return bank;
  endfunction

  function automatic logic [1:0] middle_of(input logic [1:0] from_level, input logic [1:0] to_level);
    logic [1:0] low;
    logic [1:0] high;
    logic [1:0] middle;
    low = from_level < to_level ? from_level : to_level;
    high = from_level < to_level ? to_level : from_level;
    if (low == 2'd0 && high == 2'd3)
      middle = 2'd1;
    else if (high - low == 2'd1)
      middle = low;
    else
      middle = 2'd3;
    return middle;
  endfunction

  logic [15:0][1:0] type_select;
  logic [15:0]      type_symmetric;
  logic             has_previous;
  logic [1:0]       last_decision;
  logic [1:0]       final_decision;
  logic [S-1:0]     previous_exists;
  logic [S-1:0][1:0] previous_decision;
  logic [S-1:0][3:0] type_index;
  logic [S-1:0]     transition;

  // threshold and symmetry of each type, indexed by {from, to}
  logic [1:0] from_level;
  logic [1:0] to_level;
  logic [1:0] entry;

  always_comb begin
    type_select = '0;
    type_symmetric = '0;
    from_level = '0;
    to_level = '0;
    entry = '0;
    for (int bank = 0; bank < 12; bank++) begin
      from_level = 2'(bank / 3);
      to_level = 2'(bank % 3);
      if (to_level >= from_level)
        to_level = to_level + 2'd1;
      entry = crossing_table[2*bank +: 2];
      if (entry == 2'd3)
        entry = 2'd2;
      type_select[{from_level, to_level}] = entry;
      type_symmetric[{from_level, to_level}] = entry == middle_of(from_level, to_level);
    end
  end

  // symbol before each slot
  always_comb begin
    final_decision = last_decision;
    for (int k = 0; k < S; k++) begin
      if (instant_valid[k])
        final_decision = decision[k];
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst)
      has_previous <= 1'b0;
    else if (instant_valid[0])
      has_previous <= 1'b1;
    if (instant_valid[0])
      last_decision <= final_decision;
  end

  for (genvar k = 0; k < S; k++) begin : g_slot
    if (k == 0) begin : g_first
      assign previous_exists[k] = has_previous;
      assign previous_decision[k] = last_decision;
    end else begin : g_next
      assign previous_exists[k] = 1'b1;
      assign previous_decision[k] = decision[k-1];
    end

    assign type_index[k] = {previous_decision[k], decision[k]};
    assign transition[k] = instant_valid[k] & previous_exists[k] & (previous_decision[k] != decision[k]);
    assign select_now[k] = type_select[type_index[k]];

    always_ff @(posedge gclk) begin
      if (core_rst)
        transition_3[k] <= 1'b0;
      else
        transition_3[k] <= transition[k];
      decision_3[k] <= decision[k];
      symmetric_3[k] <= transition[k] & type_symmetric[type_index[k]];
      rising_3[k] <= decision[k] > previous_decision[k];
      triple_3[k] <= type_index[k] == 4'b0011 || type_index[k] == 4'b1100;
      bank_3[k] <= bank_of(previous_decision[k], decision[k]);
      select_3[k] <= select_now[k];
    end
  end

endmodule
