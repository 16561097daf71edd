// Loop filter unit bench: integral rounding, tracking gear and lock monitor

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
  localparam int BLOCK_INSTANTS = 64;

  // Periods of the cases, 4.16 samples
  localparam longint MIDDLE_PERIOD = 64'hC_8000;
  localparam longint OTHER_PERIOD = 64'hA_4000;
  localparam longint EXAMPLE_PERIOD = 64'h4_B388;
  localparam longint EIGHT_PERIOD = 64'h8_0000;
  localparam longint EIGHT_HALF_PERIOD = 64'h8_8000;
  localparam longint FIVE_PERIOD = 64'h5_0000;

  logic               gclk = 1'b0;
  logic               clk_div2 = 1'b0;
  logic               core_rst = 1'b1;
  logic signed [19:0] word_sum = '0;
  logic               word_sum_valid = 1'b0;
  logic [2:0]         word_instants = '0;
  logic [2:0]         word_marginal = '0;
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
    .word_marginal   (word_marginal),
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
  longint last_jump;
  int     case_kp;
  int     case_ki;
  bit     last_gear;
  bit     last_quiet;
  bit     last_visible;

  // Lock monitor of the reference
  int     block_instants;
  int     block_marginal;
  bit     lost_before;
  int     jump_left;
  longint jump_period;
  bit     last_block_end;
  bit     last_block_lost;
  bit     last_jump_start;
  bit     last_jump_update;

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
  int     case_lost;
  int     case_jumps;
  int     total_updates;
  int     period_low_hits;
  int     period_high_hits;
  int     correction_hits;
  int unsigned random_state = 32'h2545_F491;

  // Percentage of instants that send_pair marks marginal when it picks them itself
  int     marginal_share = 0;

  // Pair sums around the correction limits at KP = 0
  longint correction_sums [10] = '{32767, 32768, 32769, -32768, -32769, -32770, SUM_MAX * 2, SUM_MIN * 2, 0, -1};

  // PERIOD, jump length and largest pair sum of the jump length case
  longint jump_periods [7] = '{PERIOD_FLOOR, EXAMPLE_PERIOD, EIGHT_PERIOD, EIGHT_HALF_PERIOD, MIDDLE_PERIOD, 64'hF_FD70,
                               PERIOD_CEILING};
  int     jump_lengths [7] = '{4, 4, 8, 8, 12, 15, 15};
  longint jump_sways [7] = '{1000, 1000, 0, 1000, 1000, 1000, 1000};

  // Shares of marginal instants in random pairs. Half of them never lose two
  // blocks in a row, so that the gear is reached between jumps.
  int     random_shares [8] = '{0, 0, 10, 10, 20, 22, 26, 100};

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

  function automatic int smaller(input int first, input int second);
    return first < second ? first : second;
  endfunction

  // Integral step, rounded to nearest with halves upward
  function automatic longint rounded_step(input longint sum, input int shift);
    longint half;
    half = shift > 0 ? longint'(1) << (shift - 1) : 0;
    return (sum + half) >>> shift;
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

  // A sum of the given size with the sign that pulls T back to the middle of its range
  function automatic longint toward_middle(input longint size);
    return 2 * ref_period > period_low + period_high ? -size : size;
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
    last_jump = -1;
    block_instants = 0;
    block_marginal = 0;
    lost_before = 1'b0;
    jump_left = 0;
    core_rst = 1'b0;

    // PERIOD written during the record must not move T or its bounds.
    start_period = 20'(programmed) ^ 20'hA_5A5A;
  endtask

  function automatic bit gear_ready();
    return update_index >= GEAR_RUN && last_loud < update_index - (GEAR_RUN - 1) && last_jump < update_index - GEAR_RUN;
  endfunction

  // Reference for the pair whose second word is taken at gclk edge second_edge
  task automatic model_pair(input longint sum, input int count, input int marginal, input bit enable,
                            input longint second_edge);
    longint shifted;
    longint next_period;
    longint correction;
    longint pair_index;
    int     slot;

    last_quiet = magnitude(sum) <= QUIET_STEP * count;
    last_visible = rounded_step(sum, case_ki) != rounded_step(sum, case_ki + 1);
    last_gear = 1'b0;
    last_block_end = 1'b0;
    last_block_lost = 1'b0;
    last_jump_start = 1'b0;
    last_jump_update = 1'b0;
    pair_index = update_index;
    next_period = ref_period;
    correction = 0;
    if (enable && jump_left > 0) begin
      last_jump_update = 1'b1;
      correction = CORRECTION_LIMIT;
      jump_left--;
      last_jump = update_index;
    end else if (enable) begin
      last_gear = gear_ready() && last_quiet;
      shifted = ref_period + rounded_step(sum, case_ki + int'(last_gear));
      next_period = clamp(shifted, period_low, period_high);
      correction = clamp(sum >>> case_kp, -CORRECTION_LIMIT, CORRECTION_LIMIT);
      if (shifted < period_low)
        period_low_hits++;
      if (shifted > period_high)
        period_high_hits++;
      if (magnitude(sum >>> case_kp) > CORRECTION_LIMIT)
        correction_hits++;
      if (last_gear)
        case_gear++;

      // lock monitor
      block_instants += count;
      block_marginal += marginal;
      if (block_instants >= BLOCK_INSTANTS) begin
        last_block_end = 1'b1;
        last_block_lost = 32 * block_marginal >= 7 * block_instants;
        if (last_block_lost)
          case_lost++;
        last_jump_start = last_block_lost && lost_before;
        lost_before = last_block_lost && !lost_before;
        if (last_jump_start) begin
          jump_left = int'(ref_period >> 16);
          jump_period = ref_period;
          case_jumps++;
        end
        block_instants = 0;
        block_marginal = 0;
      end
    end

    if (enable) begin
      if (!last_quiet)
        last_loud = update_index;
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
  task automatic send_words(input longint first_sum, input int first_count, input int first_marginal,
                            input longint second_sum, input int second_count, input int second_marginal,
                            input bit enable, input bit second_valid);
    if (clk_div2)
      idle(1);
    word_sum = 20'(first_sum);
    word_instants = 3'(first_count);
    word_marginal = 3'(first_marginal);
    word_sum_valid = 1'b1;
    step();

    word_sum = 20'(second_sum);
    word_instants = 3'(second_count);
    word_marginal = 3'(second_marginal);
    word_sum_valid = second_valid;
    if (second_valid)
      model_pair(first_sum + second_sum, first_count + second_count, first_marginal + second_marginal, enable,
                 cycle + 1);
    step();
    word_sum_valid = 1'b0;
  endtask

  // A pair sum split over its two words. A negative marginal count lets the
  // pair mark its instants at marginal_share.
  task automatic send_pair(input longint sum, input int count, input bit enable = 1'b1, input int marginal = -1);
    int     first_count;
    int     first_marginal;
    longint first_sum;
    first_count = int'(pick(count > 4 ? longint'(count) - 4 : 0, count < 4 ? longint'(count) : 4));
    if (pick(0, 7) == 0)
      first_sum = pick(sum - SUM_MAX > SUM_MIN ? sum - SUM_MAX : SUM_MIN,
                       sum - SUM_MIN < SUM_MAX ? sum - SUM_MIN : SUM_MAX);
    else
      first_sum = clamp(sum / 2 + pick(-4096, 4096), sum - SUM_MAX, sum - SUM_MIN);
    first_sum = clamp(first_sum, SUM_MIN, SUM_MAX);

    if (marginal < 0) begin
      marginal = 0;
      for (int k = 0; k < count; k++)
        if (pick(0, 99) < marginal_share)
          marginal++;
    end
    first_marginal = int'(pick(marginal > count - first_count ? marginal - (count - first_count) : 0,
                               smaller(marginal, first_count)));
    send_words(first_sum, first_count, first_marginal, sum - first_sum, count - first_count,
               marginal - first_marginal, enable, 1'b1);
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
    send_pair(toward_middle(size), count, enable);
  endtask

  task automatic send_loud(input bit enable = 1'b1);
    int     count;
    longint size;
    count = int'(pick(0, 8));
    size = QUIET_STEP * count + pick(1, 4096);
    send_pair(toward_middle(size), count, enable);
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
    case_lost = 0;
    case_jumps = 0;
  endtask

  task automatic end_case();
    idle(4);
    $display("case %s: %0d updates checked, %0d pairs with LOOP_EN clear, %0d updates at KI + 1, %s", case_name,
             case_updates, case_disabled, case_gear, $sformatf("%0d blocks lost, %0d jumps", case_lost, case_jumps));
  endtask

  // Quiet updates after a START, a loud update or a jump: KI up to the 511th, KI + 1 from the 512th
  task automatic quiet_run(input int updates, input longint since, input string what);
    for (int k = 0; k < updates; k++) begin
      send_quiet();
      expect_gear(update_index - 1 - since >= GEAR_RUN, $sformatf("%s, update %0d after it", what,
                                                                 update_index - 1 - since));
    end
  endtask

  // Rounding of the reference, against steps worked out by hand
  task automatic check_rounding(input longint sum, input int shift, input longint step);
    if (rounded_step(sum, shift) != step)
      fail($sformatf("the reference rounds E = %0d at shift %0d to %0d, not %0d", sum, shift,
                     rounded_step(sum, shift), step));
  endtask

  // A pair whose step is an exact half or next to one
  task automatic send_probe(input longint sum, input bit gear);
    send_pair(sum, 8);
    if (last_gear != gear)
      fail($sformatf("case %s, update %0d: the reference gives gear %0d for E = %0d, the case needs %0d", case_name,
                     update_index - 1, last_gear, sum, gear));
  endtask

  task automatic expect_block(input bit ended, input bit lost, input bit jump, input string what);
    if (last_block_end != ended || last_block_lost != lost || last_jump_start != jump)
      fail({$sformatf("case %s, update %0d: the reference gives block end %0d, lost %0d and jump %0d", case_name,
                      update_index - 1, last_block_end, last_block_lost, last_jump_start),
            $sformatf(" for %s, the case needs %0d, %0d and %0d", what, ended, lost, jump)});
  endtask

  // One block from its first update, with total instants and marginal ones
  // among them. Pairs of 8 instants come first, then the rest, and a last pair
  // of last_count instants ends the block. Marginal instants fill the early pairs.
  task automatic send_block(input int total, input int last_count, input int marginal, input bit lost, input bit jump,
                            input longint sway, input string what);
    int left;
    int marked;
    int count;
    int share;
    left = total - last_count;
    marked = marginal;
    while (left > 0) begin
      count = smaller(left, 8);
      share = smaller(marked, count);
      send_pair(toward_middle(pick(0, sway)), count, 1'b1, share);
      expect_block(1'b0, 1'b0, 1'b0, $sformatf("a pair inside the block of %s", what));
      left -= count;
      marked -= share;
    end
    send_pair(toward_middle(pick(0, sway)), last_count, 1'b1, marked);
    expect_block(1'b1, lost, jump, what);
  endtask

  // One update of a jump, loud or quiet, with marginal instants that must not count
  task automatic send_jump_pair(input bit loud, input string what);
    int count;
    count = int'(pick(0, 8));
    if (loud)
      send_pair(pick(0, 1) == 0 ? QUIET_STEP * count + pick(1, 60000) : -QUIET_STEP * count - pick(1, 60000), count,
                1'b1, count);
    else
      send_pair(pick(-QUIET_STEP * count, QUIET_STEP * count), count, 1'b1, int'(pick(0, count)));
    if (!last_jump_update)
      fail($sformatf("case %s, update %0d: the reference makes no jump update for %s", case_name, update_index - 1,
                     what));
  endtask

  // The rest of a jump of the given length, whose last update is loud.
  // Pairs with LOOP_EN clear go between the updates when disabled is set.
  task automatic run_jump(input int length, input bit disabled, input string what);
    int sent;
    if (jump_left != length)
      fail($sformatf("case %s: the reference starts a jump of %0d updates for %s, the case needs %0d", case_name,
                     jump_left, what, length));
    $display("  %s: T %h at the end of the second block, jump of %0d updates from update %0d", what, 20'(jump_period),
             length, update_index);
    sent = 0;
    while (jump_left > 0) begin
      if (disabled) begin
        send_loud(1'b0);
        send_pair(pick(-8192, 8192), 8, 1'b0, 8);
      end
      send_jump_pair(jump_left == 1 || pick(0, 3) == 0, what);
      sent++;
    end
    if (sent != length)
      fail($sformatf("case %s: the jump for %s took %0d updates, the case needs %0d", case_name, what, sent, length));

    // Let the last update reach the outputs before a START can drop it.
    idle(4);
  endtask

  initial begin
    longint loud_at;
    longint probe;
    bit     probe_quiet;
    int     count;

    if ($test$plusargs("seed")) begin
      void'($value$plusargs("seed=%d", random_state));
      if (random_state == 0)
        random_state = 1;
    end

    check_rounding(32, 6, 1);
    check_rounding(-32, 6, 0);
    check_rounding(-33, 6, -1);
    check_rounding(96, 6, 2);
    check_rounding(-96, 6, -1);
    check_rounding(5, 0, 5);
    check_rounding(-5, 0, -5);
    check_rounding(-1, 1, 0);
    check_rounding(-3, 1, -1);
    check_rounding(SUM_MIN * 2, 21, 0);
    check_rounding(SUM_MIN * 2, 32, 0);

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

    // A lone word makes no update, and its marginal instants do not count
    begin_case("lone word");
    start(MIDDLE_PERIOD, 4, 6);
    quiet_run(200, 0, "START");
    for (int k = 0; k < 4; k++) begin
      send_words(QUIET_STEP * 8 + 1, 4, 4, 0, 0, 0, 1'b1, 1'b0);
      idle(int'(pick(0, 3)));
      send_words(-QUIET_STEP * 8 - 1, 4, 4, 0, 0, 0, 1'b1, 1'b0);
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

    // Rounding of the integral step at exact halves and beside them
    begin_case("rounding");
    start(MIDDLE_PERIOD, 4, 6);
    send_probe(0, 1'b0);
    send_probe(-1, 1'b0);
    send_probe(32, 1'b0);
    send_probe(-32, 1'b0);
    send_probe(31, 1'b0);
    send_probe(-31, 1'b0);
    send_probe(33, 1'b0);
    send_probe(-33, 1'b0);
    send_probe(96, 1'b0);
    send_probe(-96, 1'b0);
    send_probe(95, 1'b0);
    send_probe(-97, 1'b0);
    send_probe(-160, 1'b0);
    quiet_run(515, 0, "START");

    // KI + 1 = 7 in the gear
    send_probe(64, 1'b1);
    send_probe(-64, 1'b1);
    send_probe(63, 1'b1);
    send_probe(-65, 1'b1);
    send_probe(192, 1'b1);
    send_probe(-192, 1'b1);
    send_probe(-191, 1'b1);
    send_probe(-193, 1'b1);
    idle(4);

    // KI = 0 takes the sum whole, and the gear's shift of 1 rounds it
    start(MIDDLE_PERIOD, 4, 0);
    send_probe(1, 1'b0);
    send_probe(-1, 1'b0);
    send_probe(5, 1'b0);
    send_probe(-5, 1'b0);
    for (int k = 0; k < 515; k++)
      send_pair(toward_middle(pick(2, 40)), 8);
    send_probe(1, 1'b1);
    send_probe(-1, 1'b1);
    send_probe(3, 1'b1);
    send_probe(-3, 1'b1);
    send_probe(-2, 1'b1);
    send_probe(2, 1'b1);
    idle(4);

    // Shifts as wide as the sum and wider
    start(MIDDLE_PERIOD, 4, 20);
    send_probe(524288, 1'b0);
    send_probe(-524288, 1'b0);
    send_probe(-524289, 1'b0);
    send_probe(SUM_MAX * 2, 1'b0);
    send_probe(SUM_MIN * 2, 1'b0);
    case_ki = 21;
    send_probe(SUM_MAX * 2, 1'b0);
    send_probe(SUM_MIN * 2, 1'b0);
    send_probe(SUM_MIN * 2 + 1, 1'b0);
    case_ki = 31;
    send_probe(SUM_MAX * 2, 1'b0);
    send_probe(SUM_MIN * 2, 1'b0);
    end_case();

    // Block ends and the lost test
    begin_case("blocks");
    start(EIGHT_HALF_PERIOD, 2, 6);
    send_block(64, 8, 14, 1'b1, 1'b0, 2000, "64 instants with 14 marginal");
    send_block(64, 8, 14, 1'b1, 1'b1, 2000, "a second block of 64 instants with 14 marginal");
    run_jump(8, 1'b0, "two blocks of 64 instants");

    // A block that reaches 63 goes on to 64
    send_block(64, 1, 14, 1'b1, 1'b0, 2000, "63 and then 64 instants with 14 marginal");
    send_block(64, 1, 14, 1'b1, 1'b1, 2000, "a second block of 63 and then 64 instants");
    run_jump(8, 1'b0, "two blocks that end on their 64th instant");

    // Blocks that pass 64 within their last update, and the lost test one
    // marginal instant short. At 69 instants 15 marginal give 480 against 483,
    // the closest that a block can come to the limit without being lost.
    send_block(68, 8, 15, 1'b1, 1'b0, 2000, "60 and then 68 instants with 15 marginal");
    send_block(67, 8, 14, 1'b0, 1'b0, 2000, "59 and then 67 instants with 14 marginal");
    send_block(64, 8, 13, 1'b0, 1'b0, 2000, "64 instants with 13 marginal");
    send_block(69, 8, 15, 1'b0, 1'b0, 2000, "61 and then 69 instants with 15 marginal");
    send_block(69, 8, 16, 1'b1, 1'b0, 2000, "61 and then 69 instants with 16 marginal");
    send_block(65, 8, 14, 1'b0, 1'b0, 2000, "57 and then 65 instants with 14 marginal");
    send_block(64, 8, 14, 1'b1, 1'b0, 2000, "a lost block after a good one");
    send_block(71, 8, 15, 1'b0, 1'b0, 2000, "63 and then 71 instants with 15 marginal");
    send_block(71, 8, 16, 1'b1, 1'b0, 2000, "63 and then 71 instants with 16 marginal");
    send_block(67, 8, 15, 1'b1, 1'b1, 2000, "59 and then 67 instants with 15 marginal after a lost block");
    run_jump(8, 1'b0, "two blocks that passed 64");

    // Marginal instants at both ends of the block
    send_block(64, 8, 8, 1'b0, 1'b0, 0, "a good block");
    for (int k = 0; k < 2; k++) begin
      for (int pair = 0; pair < 7; pair++) begin
        send_pair(toward_middle(pick(0, 2000)), 8, 1'b1, pair < 2 ? 3 : 0);
        expect_block(1'b0, 1'b0, 1'b0, "a pair inside a late-marked block");
      end
      send_pair(toward_middle(pick(0, 2000)), 8, 1'b1, 8);
      expect_block(1'b1, 1'b1, k == 1, "a block marked in its first two pairs and its last");
    end
    run_jump(8, 1'b0, "two late-marked blocks");

    // Blocks of pairs without instants
    for (int k = 0; k < 2; k++) begin
      send_pair(toward_middle(pick(0, 2000)), 0, 1'b1, 0);
      send_block(64, 4, 14, 1'b1, k == 1, 2000, "64 instants among pairs of none");
      send_pair(toward_middle(pick(0, 2000)), 0, 1'b1, 0);
      expect_block(1'b0, 1'b0, 1'b0, "a pair without instants after a block");
      if (k == 1)
        run_jump(7, 1'b0, "blocks with pairs of none, the jump's first update empty");
    end
    end_case();

    // Jump length floor(T), with T from before the update that starts the jump
    begin_case("jump length");
    foreach (jump_periods[k]) begin
      start(jump_periods[k], 2, 6);
      send_block(64, 8, 64, 1'b1, 1'b0, jump_sways[k], "a lost block");
      send_block(64, 8, 64, 1'b1, 1'b1, jump_sways[k], "a second lost block");
      run_jump(jump_lengths[k], 1'b0, $sformatf("PERIOD %0h", jump_periods[k]));
    end

    // T moves across 5.0 in the update that starts the jump
    start(FIVE_PERIOD, 2, 6);
    send_block(64, 8, 64, 1'b1, 1'b0, 0, "a lost block at T = 5.0");
    repeat (7) send_pair(0, 8, 1'b1, 8);
    send_pair(-64, 8, 1'b1, 8);
    expect_block(1'b1, 1'b1, 1'b1, "a second lost block, whose last update takes T below 5.0");
    if (ref_period != FIVE_PERIOD - 1)
      fail("case jump length: T did not step from 5.0 to below it");
    run_jump(5, 1'b0, "T = 5.0 before the update and below 5.0 after it");

    start(FIVE_PERIOD, 2, 6);
    send_pair(-64, 8, 1'b1, 8);
    repeat (7) send_pair(0, 8, 1'b1, 8);
    expect_block(1'b1, 1'b1, 1'b0, "a lost block that takes T below 5.0");
    repeat (7) send_pair(0, 8, 1'b1, 8);
    send_pair(64, 8, 1'b1, 8);
    expect_block(1'b1, 1'b1, 1'b1, "a second lost block, whose last update takes T back to 5.0");
    if (ref_period != FIVE_PERIOD)
      fail("case jump length: T did not step back to 5.0");
    run_jump(4, 1'b0, "T below 5.0 before the update and 5.0 after it");
    end_case();

    // After a jump the lost flag is clear and the quiet count starts again
    begin_case("after a jump");
    start(MIDDLE_PERIOD, 4, 6);
    send_block(64, 8, 64, 1'b1, 1'b0, 2000, "a lost block");
    send_block(64, 8, 64, 1'b1, 1'b1, 2000, "a second lost block");
    run_jump(12, 1'b0, "two lost blocks");
    send_block(64, 8, 64, 1'b1, 1'b0, 2000, "a lost block right after a jump");
    send_block(64, 8, 64, 1'b1, 1'b1, 2000, "a second lost block after a jump");
    run_jump(12, 1'b0, "two lost blocks after a jump");

    // Gear before the jump, KI after it until update 512 past its end
    start(MIDDLE_PERIOD, 4, 6);
    quiet_run(520, 0, "START");
    marginal_share = 100;
    for (int k = 0; jump_left == 0; k++) begin
      if (k == 200)
        fail("case after a jump: the gear's quiet pairs started no jump");
      send_quiet();
      expect_gear(1'b1, "a quiet pair before a jump");
    end
    marginal_share = 0;
    run_jump(12, 1'b0, "quiet pairs in the gear");
    quiet_run(520, last_jump + 1, "a jump whose last update is loud");
    end_case();

    // LOOP_EN clear neither counts in a block nor ends a jump
    begin_case("loop_en jump");
    start(EIGHT_HALF_PERIOD, 2, 6);
    for (int k = 0; k < 2; k++) begin
      for (int pair = 0; pair < 8; pair++) begin
        send_pair(toward_middle(pick(0, 2000)), 8, 1'b1, pair % 4 == 0 ? 1 : 2);
        expect_block(pair == 7, pair == 7, pair == 7 && k == 1, "pairs of 1 or 2 marginal among pairs with LOOP_EN clear");
        if (pair % 3 == 1) begin
          send_pair(toward_middle(pick(0, 2000)), 8, 1'b0, 0);
          send_pair(toward_middle(pick(0, 2000)), 8, 1'b0, 8);
        end
      end
    end
    send_pair(pick(-8192, 8192), 8, 1'b0, 8);
    run_jump(8, 1'b1, "pairs with LOOP_EN clear between its updates");
    send_pair(pick(-8192, 8192), 8, 1'b0, 8);
    for (int pair = 0; pair < 8; pair++) begin
      send_pair(toward_middle(pick(0, 2000)), 8, 1'b0, 8);
      send_pair(toward_middle(pick(0, 2000)), 8, 1'b1, 0);
    end
    expect_block(1'b1, 1'b0, 1'b0, "a good block among marked pairs with LOOP_EN clear");
    send_block(64, 8, 14, 1'b1, 1'b0, 2000, "a lost block after a good one");
    send_block(64, 8, 14, 1'b1, 1'b1, 2000, "a second lost block after a good one");
    run_jump(8, 1'b0, "two lost blocks after marked pairs with LOOP_EN clear");
    end_case();

    // START clears a jump, the lost flag and the block
    begin_case("start jump");
    for (int updates = 0; updates <= 3; updates += 3) begin
      start(EIGHT_HALF_PERIOD, 2, 6);
      send_block(64, 8, 64, 1'b1, 1'b0, 2000, "a lost block");
      send_block(64, 8, 64, 1'b1, 1'b1, 2000, "a second lost block");
      repeat (updates)
        send_jump_pair(1'b0, "a jump cut by START");
      start(EIGHT_HALF_PERIOD, 2, 6);
      send_block(64, 8, 64, 1'b1, 1'b0, 2000, "a lost block after a START in a jump");
      send_block(64, 8, 64, 1'b1, 1'b1, 2000, "a second lost block after a START in a jump");
      run_jump(8, 1'b0, "two lost blocks after a START in a jump");
    end

    start(EIGHT_HALF_PERIOD, 2, 6);
    send_block(64, 8, 64, 1'b1, 1'b0, 2000, "a lost block");
    start(EIGHT_HALF_PERIOD, 2, 6);
    send_block(64, 8, 64, 1'b1, 1'b0, 2000, "a lost block after a START that follows one");
    send_block(64, 8, 64, 1'b1, 1'b1, 2000, "a second lost block after a START");
    run_jump(8, 1'b0, "two lost blocks after a START");

    start(EIGHT_HALF_PERIOD, 2, 6);
    repeat (5) send_pair(toward_middle(pick(0, 2000)), 8, 1'b1, 8);
    start(EIGHT_HALF_PERIOD, 2, 6);
    send_block(64, 8, 0, 1'b0, 1'b0, 2000, "a good block after a START in a marked block");
    send_block(64, 8, 14, 1'b1, 1'b0, 2000, "a lost block after a START in a marked block");
    send_block(64, 8, 14, 1'b1, 1'b1, 2000, "a second lost block after a START in a marked block");
    run_jump(8, 1'b0, "lost blocks after a START in a marked block");
    end_case();

    // Random mix
    begin_case("random");
    start(pick(64'h5_0000, 64'hF_0000), int'(pick(0, 8)), int'(pick(4, 9)));
    marginal_share = random_shares[pick(0, 7)];
    for (int k = 0; k < RANDOM_PAIRS; k++) begin
      int choice;
      choice = int'(pick(0, 1999));
      if (choice < 1) begin
        start(pick(64'h3_8000, 64'hF_F000), int'(pick(0, 8)), int'(pick(4, 9)));
        marginal_share = random_shares[pick(0, 7)];
      end else if (choice < 11) begin
        case_kp = int'(pick(0, 8));
        case_ki = int'(pick(4, 9));
        if (pick(0, 3) == 0)
          marginal_share = random_shares[pick(0, 7)];
      end else if (choice < 46)
        send_quiet(1'b0);
      else if (choice < 51)
        send_loud(1'b0);
      else if (choice < 81)
        idle(int'(pick(1, 5)));
      else if (choice < 84) begin
        count = int'(pick(0, 4));
        send_words(pick(-20000, 20000), count, int'(pick(0, count)), 0, 0, 0, 1'b1, 1'b0);
      end else if (choice < 86) begin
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
        count = int'(pick(0, 8));
        probe = pick(0, QUIET_STEP * count);
        send_pair(toward_middle(probe), count);
      end
    end
    end_case();
    if (case_jumps == 0 || case_lost == 0)
      fail($sformatf("random pairs lost %0d blocks and started %0d jumps", case_lost, case_jumps));

    if (period_low_hits == 0 || period_high_hits == 0 || correction_hits == 0)
      fail($sformatf("a clamp was never reached (T_lo %0d, T_hi %0d, correction %0d)", period_low_hits,
                     period_high_hits, correction_hits));
    $display("%0d updates checked, T clamped %0d times at T_lo and %0d at T_hi, correction clamped %0d times",
             total_updates, period_low_hits, period_high_hits, correction_hits);
    $display("LOOP GEAR PASS");
    $finish;
  end

endmodule
