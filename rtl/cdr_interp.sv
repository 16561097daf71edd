// Baud-rate interpolator of one UI slot
//
// The two samples around the slot's instant are picked from the window of the
// current word and the previous word's last five samples, in the cycle in which
// the phase accumulator forms the instant. The next cycle interpolates linearly at
// the instant's 6-bit fraction, and the decision against the word's three
// thresholds follows in the cycle after that.
module cdr_interp (
  input  logic              gclk,
  input  logic [20:0][7:0]  window,
  input  logic [10:0]       position,
  input  logic [23:0]       thresholds,
  output logic [13:0]       level,
  output logic [1:0]        decision
);

  logic [4:0]         index;
  logic [7:0]         pick_low;
  logic [7:0]         pick_high;
  logic [7:0]         sample_low;
  logic [7:0]         sample_high;
  logic [5:0]         fraction;
  logic signed [8:0]  low_signed;
  logic signed [8:0]  high_signed;
  logic signed [8:0]  slope;
  logic signed [6:0]  fraction_signed;
  logic signed [13:0] base;
  logic signed [13:0] level_full;
  logic [2:0]         above;

  // sample pick, window[0] holds s[-5]
  assign index = position[10:6];

  always_comb begin
    pick_low = '0;
    pick_high = '0;
    for (int i = -5; i <= 14; i++) begin
      if (index == 5'(i)) begin
        pick_low = window[i+5];
        pick_high = window[i+6];
      end
    end
  end

  always_ff @(posedge gclk) begin
    sample_low <= pick_low;
    sample_high <= pick_high;
    fraction <= position[5:0];
  end

  // interpolation
  assign low_signed = {1'b0, sample_low};
  assign high_signed = {1'b0, sample_high};
  assign slope = high_signed - low_signed;
  assign fraction_signed = {1'b0, fraction};
  assign base = {sample_low, 6'b000000};
  // The level lies in 0..16320, so the sum is exact in 14 bits.
  assign level_full = base + slope * fraction_signed;

  always_ff @(posedge gclk) begin
    level <= level_full;
  end

  // decision
  for (genvar t = 0; t < 3; t++) begin : g_above
    assign above[t] = level[13:6] >= thresholds[8*t +: 8];
  end

  assign decision = {1'b0, above[0]} + {1'b0, above[1]} + {1'b0, above[2]};

endmodule
