// Tracking gear of the loop filter, unit bench

`timescale 1ns/1ps

module loop_gear_tb;

  localparam real HALF_PERIOD_NS = 0.5;
  localparam int RESET_CYCLES = 4;
  localparam longint GEAR_RUN = 512;
  localparam longint QUIET_STEP = 1024;
  localparam longint CORRECTION_LIMIT = 32768;
  localparam longint PERIOD_FLOOR = 64'h4_0000;
  localparam longint PERIOD_CEILING = 64'hF_FFFF;
  localparam longint SUM_MAX = 524287;
  localparam longint SUM_MIN = -524288;
  localparam int RANDOM_PAIRS = 6000;

  // Periods of the cases, 4.16 samples
  localparam longint MIDDLE_PERIOD = 64'hC_8000;
  localparam longint OTHER_PERIOD = 64'hA_4000;
  localparam longint EXAMPLE_PERIOD = 64'h4_B388;

  logic               gclk = 1'b0;
  logic               clk_div2 = 1'b0;
  logic               core_rst = 1'b1;
  logic signed [19:0] word_sum = '0;
  logic               word_sum_valid = 1'b0;
  logic [2:0]         word_instants = '0;
  logic [4:0]         kp = 5'd0;
  logic [4:0]         ki = 5'd6;
  logic               loop_en = 1'b1;
  logic [19:0]        start_period = 20'h4_0000;
  logic [19:0]        period;
  logic [21:0]        period_triple;
  logic [20:0]        next_jump;
  logic signed [16:0] next_correction;

  cdr_loop dut (
    .gclk            (gclk),
    .clk_div2        (clk_div2),
    .core_rst        (core_rst),
    .word_sum        (word_sum),
    .word_sum_valid  (word_sum_valid),
    .word_instants   (word_instants),
    .kp              (kp),
    .ki              (ki),
    .loop_en         (loop_en),
    .start_period    (start_period),
    .period          (period),
    .period_triple   (period_triple),
    .next_jump       (next_jump),
    .next_correction (next_correction)
  );

  // Clocks
  // clk_div2 is a flop on gclk, as in the divider, so it rises a delta after
  // every other gclk edge.
  always #(HALF_PERIOD_NS) gclk = !gclk;

  always @(posedge gclk) clk_div2 <= !clk_div2;

  // Reference state
  longint ref_period;
  longint period_low;
  longint period_high;
  longint update_index;
  longint last_loud;
  int     case_kp;
  int     case_ki;
  bit     last_gear;
  bit     last_quiet;
  bit     last_visible;

  // Expected outputs and what is driven, by gclk edge modulo 8
  longint cycle = 0;
  longint expected_period;
  longint expected_jump;
  longint expected_correction;
  bit     due_jump [8];
  longint due_jump_value [8];
  longint due_correction [8];
  bit     due_period [8];
  longint due_period_value [8];
  bit     due_update [8];
  longint due_index [8];
  longint checked_index;
  bit     drive_shifts [8];
  int     drive_kp [8];
  int     drive_ki [8];
  bit     drive_enable [8];
  bit     drive_loop_en [8];

  // Tallies
  string  case_name;
  int     case_updates;
  int     case_disabled;
  int     case_gear;
  int     total_updates;
  int     period_low_hits;
  int     period_high_hits;
  int     correction_hits;
  int unsigned random_state = 32'h2545_F491;

  // Pair sums around the correction limits at KP = 0
  longint correction_sums [10] = '{32767, 32768, 32769, -32768, -32769, -32770, SUM_MAX * 2, SUM_MIN * 2, 0, -1};

  task automatic fail(input string reason);
    $error("LOOP GEAR FAIL: %s", reason);
    $finish;
  endtask

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  // xorshift32, so that both simulators see the same stimulus
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic longint pick(input longint low, input longint high);
    longint span;
    span = high - low + 1;
    return low + longint'({next_random(), next_random()} % span);
  endfunction

  // One gclk cycle. Outputs are compared at the falling edge, and inputs for
  // the next rising edge are set after it.
  task automatic step();
    int slot;
    @(negedge gclk);
    cycle++;
    slot = int'(cycle % 8);
    if (due_period[slot]) begin
      checked_index = due_index[slot];
      expected_period = due_period_value[slot];
      if (due_update[slot]) begin
        case_updates++;
        total_updates++;
      end
    end
    expected_jump = expected_period;
    expected_correction = 0;
    if (due_jump[slot]) begin
      checked_index = due_index[slot];
      expected_jump = due_jump_value[slot];
      expected_correction = due_correction[slot];
    end
    due_period[slot] = 1'b0;
    due_update[slot] = 1'b0;
    due_jump[slot] = 1'b0;

    if (!core_rst) begin
      if (period !== expected_period[19:0])
        fail($sformatf("case %s, update %0d: period %h, expected %h", case_name, checked_index, period,
                       expected_period[19:0]));
      if (period_triple !== 22'(3 * expected_period))
        fail($sformatf("case %s, update %0d: period_triple %h, expected %h", case_name, checked_index,
                       period_triple, 22'(3 * expected_period)));
      if (next_correction !== 17'(expected_correction))
        fail($sformatf("case %s, update %0d: next_correction %0d, expected %0d", case_name, checked_index,
                       next_correction, expected_correction));
      if (next_jump !== 21'(expected_jump))
        fail($sformatf("case %s, update %0d: next_jump %h, expected %h", case_name, checked_index, next_jump,
                       21'(expected_jump)));
    end

    slot = int'((cycle + 1) % 8);
    if (drive_shifts[slot]) begin
      kp = 5'(drive_kp[slot]);
      ki = 5'(drive_ki[slot]);
      drive_shifts[slot] = 1'b0;
    end
    if (drive_enable[slot]) begin
      loop_en = drive_loop_en[slot];
      drive_enable[slot] = 1'b0;
    end
  endtask

  task automatic idle(input int cycles);
    word_sum_valid = 1'b0;
    repeat (cycles) step();
  endtask

  // START with a programmed PERIOD
  task automatic start(input longint programmed, input int kp_value, input int ki_value);
    longint base;
    core_rst = 1'b1;
    word_sum_valid = 1'b0;
    start_period = 20'(programmed);
    case_kp = kp_value;
    case_ki = ki_value;
    kp = 5'(kp_value);
    ki = 5'(ki_value);
    loop_en = 1'b1;
    for (int slot = 0; slot < 8; slot++) begin
      due_jump[slot] = 1'b0;
      due_period[slot] = 1'b0;
      due_update[slot] = 1'b0;
      drive_shifts[slot] = 1'b0;
      drive_enable[slot] = 1'b0;
    end
    repeat (RESET_CYCLES) step();

    base = programmed < PERIOD_FLOOR ? PERIOD_FLOOR : programmed;
    period_low = base - (base >> 9);
    if (period_low < PERIOD_FLOOR)
      period_low = PERIOD_FLOOR;
    period_high = base + (base >> 9);
    if (period_high > PERIOD_CEILING)
      period_high = PERIOD_CEILING;
    ref_period = base;
    expected_period = base;
    update_index = 0;
    checked_index = 0;
    last_loud = -1;
    core_rst = 1'b0;

    // PERIOD written during the record must not move T or its bounds.
    start_period = 20'(programmed) ^ 20'hA_5A5A;
  endtask

  function automatic bit gear_ready();
    return update_index >= GEAR_RUN && last_loud < update_index - (GEAR_RUN - 1);
  endfunction

  // Reference for the pair whose second word is taken at gclk edge second_edge
  task automatic model_pair(input longint sum, input int count, input bit enable, input longint second_edge);
    longint shifted;
    longint next_period;
    longint correction;
    longint pair_index;
    int     slot;

    last_quiet = magnitude(sum) <= QUIET_STEP * count;
    last_visible = (sum >>> case_ki) != (sum >>> (case_ki + 1));
    last_gear = 1'b0;
    pair_index = update_index;
    next_period = ref_period;
    correction = 0;
    if (enable) begin
      last_gear = update_index >= GEAR_RUN && last_quiet && last_loud < update_index - (GEAR_RUN - 1);
      shifted = ref_period + (sum >>> (case_ki + int'(last_gear)));
      next_period = clamp(shifted, period_low, period_high);
      correction = clamp(sum >>> case_kp, -CORRECTION_LIMIT, CORRECTION_LIMIT);
      if (shifted < period_low)
        period_low_hits++;
      if (shifted > period_high)
        period_high_hits++;
      if (magnitude(sum >>> case_kp) > CORRECTION_LIMIT)
        correction_hits++;
      if (!last_quiet)
        last_loud = update_index;
      if (last_gear)
        case_gear++;
      update_index++;
    end else begin
      case_disabled++;
    end

    slot = int'((second_edge + 1) % 8);
    drive_shifts[slot] = 1'b1;
    drive_kp[slot] = case_kp;
    drive_ki[slot] = case_ki;

    slot = int'((second_edge + 2) % 8);
    due_jump[slot] = 1'b1;
    due_jump_value[slot] = next_period + correction;
    due_correction[slot] = correction;
    due_index[slot] = pair_index;
    drive_enable[slot] = 1'b1;
    drive_loop_en[slot] = enable;

    slot = int'((second_edge + 3) % 8);
    due_period[slot] = 1'b1;
    due_period_value[slot] = next_period;
    due_update[slot] = enable;
    due_index[slot] = pair_index;
    drive_enable[slot] = 1'b1;
    drive_loop_en[slot] = enable;

    ref_period = next_period;
  endtask

  // One word pair. The first word is taken at a clk_div2 edge.
  task automatic send_words(input longint first_sum, input int first_count, input longint second_sum,
                            input int second_count, input bit enable, input bit second_valid);
    if (clk_div2)
      idle(1);
    word_sum = 20'(first_sum);
    word_instants = 3'(first_count);
    word_sum_valid = 1'b1;
    step();

    word_sum = 20'(second_sum);
    word_instants = 3'(second_count);
    word_sum_valid = second_valid;
    if (second_valid)
      model_pair(first_sum + second_sum, first_count + second_count, enable, cycle + 1);
    step();
    word_sum_valid = 1'b0;
  endtask

  // A pair sum split over its two words
  task automatic send_pair(input longint sum, input int count, input bit enable = 1'b1);
    int     first_count;
    longint first_sum;
    first_count = int'(pick(count > 4 ? longint'(count) - 4 : 0, count < 4 ? longint'(count) : 4));
    if (pick(0, 7) == 0)
      first_sum = pick(sum - SUM_MAX > SUM_MIN ? sum - SUM_MAX : SUM_MIN,
                       sum - SUM_MIN < SUM_MAX ? sum - SUM_MIN : SUM_MAX);
    else
      first_sum = clamp(sum / 2 + pick(-4096, 4096), sum - SUM_MAX, sum - SUM_MIN);
    first_sum = clamp(first_sum, SUM_MIN, SUM_MAX);
    send_words(first_sum, first_count, sum - first_sum, count - first_count, enable, 1'b1);
  endtask

  // Quiet pair, large enough that KI and KI + 1 give different steps, with its
  // sign chosen to pull T back to the middle of its range
  task automatic send_quiet(input bit enable = 1'b1);
    int     count;
    longint limit;
    longint least;
    longint size;
    count = int'(pick(1, 8));
    limit = QUIET_STEP * count;
    least = longint'(1) << (case_ki + 1);
    size = pick(least < limit ? least : limit, limit);
    send_pair(2 * ref_period > period_low + period_high ? -size : size, count, enable);
  endtask

  task automatic send_loud(input bit enable = 1'b1);
    int     count;
    longint size;
    count = int'(pick(0, 8));
    size = QUIET_STEP * count + pick(1, 4096);
    send_pair(2 * ref_period > period_low + period_high ? -size : size, count, enable);
  endtask

  task automatic expect_gear(input bit gear, input string what);
    if (last_gear != gear)
      fail($sformatf("case %s, update %0d: the reference gives gear %0d for %s, the case needs %0d", case_name,
                     update_index - 1, last_gear, what, gear));
    if (!last_visible)
      fail($sformatf("case %s, update %0d: KI and KI + 1 give the same step for %s", case_name, update_index - 1,
                     what));
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    case_updates = 0;
    case_disabled = 0;
    case_gear = 0;
  endtask

  task automatic end_case();
    idle(4);
    $display("case %s: %0d updates checked, %0d pairs with LOOP_EN clear, %0d updates at KI + 1", case_name,
             case_updates, case_disabled, case_gear);
  endtask

  // Quiet updates after a START or a loud update: KI up to the 511th, KI + 1 from the 512th
  task automatic quiet_run(input int updates, input longint since, input string what);
    for (int k = 0; k < updates; k++) begin
      send_quiet();
      expect_gear(update_index - 1 - since >= GEAR_RUN, $sformatf("%s, update %0d after it", what,
                                                                 update_index - 1 - since));
    end
  endtask

  initial begin
    longint loud_at;
    longint probe;
    bit     probe_quiet;

    if ($test$plusargs("seed")) begin
      void'($value$plusargs("seed=%d", random_state));
      if (random_state == 0)
        random_state = 1;
    end

    // Count from START
    begin_case("count");
    start(MIDDLE_PERIOD, 4, 6);
    quiet_run(600, 0, "START");
    send_loud();
    loud_at = update_index - 1;
    expect_gear(1'b0, "the loud update");
    quiet_run(520, loud_at, "a loud update");
    send_loud();
    loud_at = update_index - 1;
    quiet_run(300, loud_at, "a loud update");
    send_loud();
    loud_at = update_index - 1;
    quiet_run(515, loud_at, "a second loud update");

    // A loud update 0 still lets update 512 take the gear.
    start(MIDDLE_PERIOD, 4, 6);
    send_loud();
    expect_gear(1'b0, "a loud update 0");
    quiet_run(515, 0, "a loud update 0");
    end_case();

    // Quiet limit at exactly 1024 per instant
    begin_case("boundary");
    start(MIDDLE_PERIOD, 4, 6);
    for (int count = 0; count <= 8; count++) begin
      for (int kind = 0; kind < 4; kind++) begin
        while (!gear_ready())
          send_quiet();
        probe = QUIET_STEP * count + (kind >= 2 ? 1 : 0);
        probe = kind % 2 == 1 ? -probe : probe;
        probe_quiet = kind < 2;
        send_pair(probe, count);
        if (last_quiet != probe_quiet)
          fail($sformatf("case boundary: the reference gives quiet = %0d for E = %0d with %0d instants", last_quiet,
                         probe, count));
        if (count > 0)
          expect_gear(probe_quiet, $sformatf("E = %0d with %0d instants", probe, count));
        send_quiet();
        expect_gear(probe_quiet, $sformatf("the update after E = %0d with %0d instants", probe, count));
        if (probe_quiet)
          $display("  E = %0d, %0d instants: quiet", probe, count);
        else
          $display("  E = %0d, %0d instants: loud", probe, count);
      end
    end
    end_case();

    // START in mid-traffic clears the count
    begin_case("start");
    start(OTHER_PERIOD, 4, 6);
    quiet_run(560, 0, "START");
    start(MIDDLE_PERIOD, 4, 6);
    quiet_run(520, 0, "a START in mid-traffic");
    send_loud();
    loud_at = update_index - 1;
    quiet_run(200, loud_at, "a loud update");
    start(MIDDLE_PERIOD, 4, 6);
    quiet_run(515, 0, "a START after a loud update");
    end_case();

    // LOOP_EN clear neither advances nor clears the count
    begin_case("loop_en");
    start(MIDDLE_PERIOD, 4, 6);
    quiet_run(300, 0, "START");
    repeat (6) send_quiet(1'b0);
    repeat (6) send_loud(1'b0);
    quiet_run(212, 0, "START with pairs of LOOP_EN clear");
    send_loud(1'b0);
    send_quiet(1'b0);
    quiet_run(1, 0, "START with pairs of LOOP_EN clear before update 512");
    repeat (4) send_loud(1'b0);
    quiet_run(20, 0, "START with loud pairs of LOOP_EN clear in the gear");
    send_loud();
    loud_at = update_index - 1;
    for (int k = 0; k < 515; k++) begin
      if (k % 50 == 25) begin
        send_quiet(1'b0);
        send_loud(1'b0);
      end
      send_quiet();
      expect_gear(update_index - 1 - loud_at >= GEAR_RUN, $sformatf("update %0d after a loud update",
                                                                    update_index - 1 - loud_at));
    end
    end_case();

    // A lone word makes no update
    begin_case("lone word");
    start(MIDDLE_PERIOD, 4, 6);
    quiet_run(200, 0, "START");
    for (int k = 0; k < 4; k++) begin
      send_words(QUIET_STEP * 8 + 1, 4, 0, 0, 1'b1, 1'b0);
      idle(int'(pick(0, 3)));
      send_words(-QUIET_STEP * 8 - 1, 4, 0, 0, 1'b1, 1'b0);
    end
    quiet_run(320, 0, "START with lone words");
    end_case();

    // Clamps of T
    begin_case("period clamps");
    start(MIDDLE_PERIOD, 4, 6);
    for (int k = 0; k < 4; k++)
      send_pair(SUM_MAX * 2, 8);
    if (ref_period != period_high)
      fail("case period clamps: T did not reach T_hi");
    for (int k = 0; k < 4; k++)
      send_pair(SUM_MIN * 2, 8);
    if (ref_period != period_low)
      fail("case period clamps: T did not reach T_lo");

    // Land exactly on T_hi, then step one past it
    send_pair((period_high - ref_period) <<< case_ki, 8);
    if (ref_period != period_high)
      fail("case period clamps: T did not land on T_hi");
    send_pair(-64, 0);
    send_pair(128, 0);
    send_pair((period_low - ref_period) <<< case_ki, 8);
    send_pair(-64, 0);

    // Bounds of the example PERIOD
    start(EXAMPLE_PERIOD, 0, 0);
    if (period_low != 64'h4_B12F || period_high != 64'h4_B5E1)
      fail("case period clamps: the reference bounds of PERIOD 0x4B388 are wrong");
    send_pair(600, 8);
    send_pair(100, 8);
    send_pair(-600, 8);
    send_pair(-700, 8);
    send_pair(-500, 8);

    // PERIOD below 4.0, near 4.0 and near 16
    start(64'h3_0000, 2, 3);
    repeat (3) send_pair(-40000, 8);
    repeat (3) send_pair(40000, 8);
    start(64'h4_0100, 2, 3);
    repeat (3) send_pair(-40000, 8);
    start(64'hF_FF80, 2, 3);
    repeat (3) send_pair(40000, 8);
    repeat (3) send_pair(-40000, 8);
    start(64'hF_FFFF, 2, 3);
    repeat (3) send_pair(40000, 8);
    end_case();

    // Clamp of the correction
    begin_case("correction clamp");
    start(MIDDLE_PERIOD, 0, 14);
    foreach (correction_sums[k])
      send_pair(correction_sums[k], 8);
    case_kp = 1;
    send_pair(65536, 8);
    send_pair(65537, 8);
    send_pair(65538, 8);
    send_pair(-65536, 8);
    send_pair(-65537, 8);
    send_pair(-65538, 8);
    case_kp = 5;
    send_pair(SUM_MAX * 2, 8);
    send_pair(SUM_MIN * 2, 8);
    case_kp = 31;
    send_pair(SUM_MAX * 2, 8);
    send_pair(SUM_MIN * 2, 8);
    send_pair(5, 8);
    end_case();

    // Random mix
    begin_case("random");
    start(pick(64'h5_0000, 64'hF_0000), int'(pick(0, 8)), int'(pick(4, 9)));
    for (int k = 0; k < RANDOM_PAIRS; k++) begin
      int choice;
      choice = int'(pick(0, 1999));
      if (choice < 1)
        start(pick(64'h3_8000, 64'hF_F000), int'(pick(0, 8)), int'(pick(4, 9)));
      else if (choice < 11) begin
        case_kp = int'(pick(0, 8));
        case_ki = int'(pick(4, 9));
      end else if (choice < 46)
        send_quiet(1'b0);
      else if (choice < 51)
        send_loud(1'b0);
      else if (choice < 81)
        idle(int'(pick(1, 5)));
      else if (choice < 84)
        send_words(pick(-20000, 20000), int'(pick(0, 4)), 0, 0, 1'b1, 1'b0);
      else if (choice < 86) begin
        probe = QUIET_STEP * pick(0, 8);
        send_pair(pick(0, 1) == 0 ? probe : -probe, int'(probe / QUIET_STEP));
      end else if (choice < 87) begin
        probe = QUIET_STEP * pick(0, 8);
        send_pair(pick(0, 1) == 0 ? probe + 1 : -probe - 1, int'(probe / QUIET_STEP));
      end else if (choice < 88)
        send_pair(pick(SUM_MIN * 2, SUM_MAX * 2), int'(pick(0, 8)));
      else if (choice < 89)
        send_loud();
      else begin
        int count;
        count = int'(pick(0, 8));
        probe = pick(0, QUIET_STEP * count);
        send_pair(2 * ref_period > period_low + period_high ? -probe : probe, count);
      end
    end
    end_case();

    if (period_low_hits == 0 || period_high_hits == 0 || correction_hits == 0)
      fail($sformatf("a clamp was never reached (T_lo %0d, T_hi %0d, correction %0d)", period_low_hits,
                     period_high_hits, correction_hits));
    $display("%0d updates checked, T clamped %0d times at T_lo and %0d at T_hi, correction clamped %0d times",
             total_updates, period_low_hits, period_high_hits, correction_hits);
    $display("LOOP GEAR PASS");
    $finish;
  end

endmodule
