// Time-interval error binning and hit routing to the twelve histogram banks.
// The first stage places each hit's TIE against the window (bin, below or
// above) and the second sorts the word's hits by bank, at most two per bank
// in slot order. Both stages run on the free clock, so hits keep moving to the
// banks while the core is stopped.

module cdr_bin
  import cdr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         adv_q,
  input  logic [3:0]   hit_valid,
  input  logic [15:0]  hit_bank,
  input  logic [51:0]  hit_tie,
  input  logic         cfg_load,
  input  logic [15:0]  cfg_win_lo,
  input  logic [15:0]  cfg_win_hi,
  input  logic [2:0]   cfg_bin_shift,
  output logic [23:0]  bank_valid,
  output logic [47:0]  bank_kind,
  output logic [191:0] bank_bin,
  output logic [2:0]   hit_count
);

  localparam int SLOTS = 4;
  localparam int BANKS = 12;
  localparam logic [1:0] KIND_BIN = 2'd0;
  localparam logic [1:0] KIND_BELOW = 2'd1;
  localparam logic [1:0] KIND_ABOVE = 2'd2;

  // Window registers
  logic signed [15:0] win_lo;
  logic signed [15:0] win_hi;
  logic [2:0]         bin_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_lo <= WIN_LO_RESET;
      win_hi <= WIN_HI_RESET;
      bin_shift <= BIN_SHIFT_RESET;
    end else if (cfg_load) begin
      win_lo <= cfg_win_lo;
      win_hi <= cfg_win_hi;
      bin_shift <= cfg_bin_shift;
    end
  end

  // Window placement
  logic signed [16:0] tie [SLOTS];
  logic signed [16:0] from_lo [SLOTS];
  logic signed [16:0] from_hi [SLOTS];
  logic [15:0]        scaled [SLOTS];
  logic [1:0]         place_kind [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      tie[k] = 17'(signed'(hit_tie[13*k +: 13]));
      from_lo[k] = tie[k] - 17'(win_lo);
      from_hi[k] = tie[k] - 17'(win_hi);
      scaled[k] = from_lo[k][15:0] >> bin_shift;
      if (from_lo[k] < 0) begin
        place_kind[k] = KIND_BELOW;
      end else if (from_hi[k] >= 0 || scaled[k][15:8] != '0) begin
        place_kind[k] = KIND_ABOVE;
      end else begin
        place_kind[k] = KIND_BIN;
      end
    end
  end

  // Placed hits
  logic [SLOTS-1:0] slot_valid;
  logic [3:0]       slot_bank [SLOTS];
  logic [1:0]       slot_kind [SLOTS];
  logic [7:0]       slot_bin [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= adv_q ? hit_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_bank[k] <= hit_bank[4*k +: 4];
      slot_kind[k] <= place_kind[k];
      slot_bin[k] <= scaled[k][7:0];
    end
  end

  // Routing by bank
  logic [23:0]  route_valid;
  logic [47:0]  route_kind;
  logic [191:0] route_bin;
  logic [2:0]   route_count;

  always_comb begin
    route_valid = '0;
    route_kind = '0;
    route_bin = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_valid[k] && slot_bank[k] == 4'(b)) begin
          if (!route_valid[2*b]) begin
            route_valid[2*b] = 1'b1;
            route_kind[4*b +: 2] = slot_kind[k];
            route_bin[16*b +: 8] = slot_bin[k];
          end else if (!route_valid[2*b+1]) begin
            route_valid[2*b+1] = 1'b1;
            route_kind[4*b+2 +: 2] = slot_kind[k];
            route_bin[16*b+8 +: 8] = slot_bin[k];
          end
        end
      end
    end
  end

  always_comb begin
    route_count = '0;
    for (int k = 0; k < SLOTS; k++) begin
      route_count = route_count + 3'(slot_valid[k]);
    end
  end

  // Bank outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= '0;
      hit_count <= '0;
    end else begin
      bank_valid <= route_valid;
      hit_count <= route_count;
    end
  end

  always_ff @(posedge clk) begin
    bank_kind <= route_kind;
    bank_bin <= route_bin;
  end

endmodule
