// Phase detector unit bench: marginal instants of each word

`timescale 1ns/1ps

module marginal_tb;

  localparam int S = cdr_pkg::UI_SLOTS;
  localparam real HALF_PERIOD_NS = 0.5;
  localparam int LEVEL_MAX = 16383;
  localparam int RANDOM_WORDS = 20000;
  localparam int REPORTED_MISSES = 5;

  logic                gclk = 1'b0;
  logic [S-1:0]        instant_valid = '0;
  logic [S-1:0][13:0]  level = '0;
  logic [S-1:0][1:0]   select_now = '0;
  logic [23:0]         thresholds = '0;
  logic [S-1:0]        symmetric_3 = '0;
  logic [S-1:0]        rising_3 = '0;
  logic [S-1:0]        triple_3 = '0;
  logic signed [19:0]  word_sum;
  logic [2:0]          word_marginal;

  cdr_phase_detect dut (
    .gclk          (gclk),
    .instant_valid (instant_valid),
    .level         (level),
    .select_now    (select_now),
    .thresholds    (thresholds),
    .symmetric_3   (symmetric_3),
    .rising_3      (rising_3),
    .triple_3      (triple_3),
    .word_sum      (word_sum),
    .word_marginal (word_marginal)
  );

  always #(HALF_PERIOD_NS) gclk = !gclk;

  // Threshold sets of the directed cases: the default, an uneven set, close
  // thresholds, an empty band (T2 = T0 and T2 < T0) and the largest span
  int threshold_sets [9][3] = '{
    '{64, 128, 192},
    '{40, 152, 216},
    '{100, 101, 102},
    '{0, 0, 1},
    '{128, 128, 128},
    '{10, 200, 10},
    '{150, 120, 90},
    '{255, 0, 0},
    '{0, 255, 255}
  };

  // Expected count and the word it belongs to
  bit     pending = 1'b0;
  int     expected;
  string  word_text;
  int     words_checked = 0;
  int     misses = 0;
  int unsigned random_state = 32'h6C07_8965;

  // xorshift32, so that every simulator sees the same stimulus
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic int band_of(input int theta [3]);
    return 4 * (theta[2] - theta[0]);
  endfunction

  function automatic bit is_marginal(input int y, input int theta [3]);
    int distance;
    for (int j = 0; j < 3; j++) begin
      distance = y - 64 * theta[j];
      if (distance < 0)
        distance = -distance;
      if (distance < band_of(theta))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A level near threshold j, or anywhere when that falls off the range
  function automatic int level_near(input int theta [3]);
    int band;
    int y;
    band = band_of(theta);
    if (band < 0)
      band = -band;
    y = 64 * theta[pick(0, 2)] + pick(-band - 2, band + 2);
    if (y < 0 || y > LEVEL_MAX)
      y = pick(0, LEVEL_MAX);
    return y;
  endfunction

  task automatic check(input int count, input string text);
    words_checked++;
    if (word_marginal !== 3'(count)) begin
      misses++;
      if (misses <= REPORTED_MISSES)
        $display("MARGINAL FAIL: word_marginal %0d, expected %0d, for %s", word_marginal, count, text);
    end
  endtask

  // One word, set up a quarter cycle after a rising edge. The word before it,
  // taken at that edge, is checked at the falling edge, when the inputs
  // already hold the new word, so that a count taken a cycle early is seen.
  task automatic send(input logic [S-1:0] valid, input int levels [S], input int theta [3]);
    bit    previous_pending;
    int    previous_expected;
    string previous_text;
    @(posedge gclk);
    #(HALF_PERIOD_NS / 2);
    previous_pending = pending;
    previous_expected = expected;
    previous_text = word_text;

    instant_valid = valid;
    for (int k = 0; k < S; k++)
      level[k] = 14'(levels[k]);
    thresholds = {8'(theta[2]), 8'(theta[1]), 8'(theta[0])};
    select_now = S'(next_random());
    symmetric_3 = S'(next_random());
    rising_3 = S'(next_random());
    triple_3 = S'(next_random());

    expected = 0;
    for (int k = 0; k < S; k++)
      if (valid[k] && is_marginal(levels[k], theta))
        expected++;
    word_text = $sformatf("thresholds %0d/%0d/%0d, valid %b, levels", theta[0], theta[1], theta[2], valid);
    for (int k = S - 1; k >= 0; k--)
      word_text = {word_text, $sformatf(" %0d", levels[k])};
    pending = 1'b1;

    @(negedge gclk);
    if (previous_pending)
      check(previous_expected, previous_text);
  endtask

  // Band edges of every threshold in every slot, with the other slots random
  task automatic probe_edges(input int theta [3]);
    int band;
    int offsets [9];
    int levels [S];
    logic [S-1:0] valid;
    band = band_of(theta);
    if (band < 0)
      band = -band;
    offsets = '{-band - 1, -band, -band + 1, -1, 0, 1, band - 1, band, band + 1};
    for (int j = 0; j < 3; j++)
      foreach (offsets[o]) begin
        if (64 * theta[j] + offsets[o] < 0 || 64 * theta[j] + offsets[o] > LEVEL_MAX)
          continue;
        for (int slot = 0; slot < S; slot++) begin
          for (int k = 0; k < S; k++)
            levels[k] = level_near(theta);
          levels[slot] = 64 * theta[j] + offsets[o];
          valid = S'(next_random());
          valid[slot] = 1'b1;
          send(valid, levels, theta);

          // the same level in an invalid slot
          valid[slot] = 1'b0;
          send(valid, levels, theta);
        end
      end
  endtask

  // Every valid mask over levels that are all marginal, where the band is not empty
  task automatic probe_masks(input int theta [3]);
    int levels [S];
    for (int mask = 0; mask < 2 ** S; mask++) begin
      for (int k = 0; k < S; k++)
        levels[k] = 64 * theta[k % 3];
      send(S'(mask), levels, theta);
    end
  endtask

  int theta [3];
  int levels [S];

  initial begin
    repeat (2) @(negedge gclk);

    // directed band edges
    foreach (threshold_sets[set]) begin
      theta = threshold_sets[set];
      probe_edges(theta);
      probe_masks(theta);
    end

    // random words, mostly near a threshold
    for (int word = 0; word < RANDOM_WORDS; word++) begin
      if (word % 16 == 0) begin
        theta[0] = pick(0, 255);
        theta[2] = pick(0, 7) == 0 ? pick(0, 255) : pick(theta[0], 255);
        theta[1] = pick(0, 255);
      end
      for (int k = 0; k < S; k++)
        levels[k] = pick(0, 3) == 0 ? pick(0, LEVEL_MAX) : level_near(theta);
      send(S'(next_random()), levels, theta);
    end

    // last word, behind a word of invalid slots
    levels = '{default: 0};
    send('0, levels, theta);

    $display("%0d words checked, %0d missed", words_checked, misses);
    if (misses > 0) begin
      $error("MARGINAL FAIL: %0d of %0d words missed", misses, words_checked);
      $finish;
    end
    $display("MARGINAL PASS");
    $finish;
  end

endmodule
