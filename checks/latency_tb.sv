// Loop latency measured at the registers, on the RTL

`timescale 1ns/1ps

module latency_tb;

  // clk period, 0.88889 ns unless +period_ns= gives the speed grade's
  real clk_period_ns = 0.88889;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int RST_CYCLES = 64;
  localparam int PRESET_CYCLES = 4;
  localparam int STATUS_POLLS = 200;
  localparam int RECORD_CYCLES = 3000;

  // Registers
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_PERIOD = 16'h0010;
  localparam logic [15:0] A_LOOP = 16'h0014;
  localparam logic [15:0] A_RECORD_LEN = 16'h0034;
  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] ST_READY = 32'h01;
  localparam logic [31:0] ST_IDLE = 32'h02;
  localparam logic [31:0] ST_CMD_BUSY = 32'h04;
  localparam logic [31:0] ST_CLEAR_BUSY = 32'h08;

  // T = 4.0 exactly, KP = 0, KI = 6, LOOP_EN = 1
  localparam logic [31:0] PERIOD_VALUE = 32'h0004_0000;
  localparam logic [31:0] LOOP_VALUE = 32'h0001_0600;
  localparam int KP = 0;

  // Measured pair and record
  localparam int PAIR = 8;
  localparam int RECORD_WORDS = 2 * PAIR + 16;
  localparam int STALL_SEEDS = 3;

  // Stall modes
  localparam int FULL = 0;
  localparam int INPUT_STALLS = 1;
  localparam int OUTPUT_STALLS = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [127:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [63:0]  edg_data;
  logic         edg_valid;
  logic         edg_ready = 1'b1;
  logic [15:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  vistula_cdr dut (.*);

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    $display("clk period %0.5f ns", clk_period_ns);
    forever #(clk_period_ns / 2) clk = ~clk;
  end

  // pclk edges stay clear of clk edges
  initial begin
    #0.222;
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  int limit;
  int faults = 0;
  int figures = 0;
  int over = 0;

  function automatic void fault(input string text);
    $display("latency fault: %s", text);
    faults++;
  endfunction

  // Stimulus
  // Each symbol is held for two UI and the levels step 0 1 2 3 2 1, so every
  // transition joins adjacent levels and is symmetric. With ramps between
  // symbols and the instants on each symbol's first sample (P = 0, T = 4.0),
  // every error is zero and P stays at 0. From the step word on the waveform is
  // one sample late, and every transition then gives an error of +1024.
  function automatic int level(input int symbol);
    int walk [6] = '{0, 1, 2, 3, 2, 1};
    return 32 + 64 * walk[(symbol / 2) % 6];
  endfunction

  function automatic int waveform(input int sample);
    int symbol = sample / 4;
    int offset = sample % 4;
    return level(symbol) + offset * (level(symbol + 1) - level(symbol)) / 4;
  endfunction

  function automatic logic [127:0] record_word(input int word, input int step_word);
    logic [127:0] data;
    for (int i = 0; i < 16; i++) begin
      int sample = 16 * word + i;
      if (word >= step_word) sample--;
      data[8 * i +: 8] = 8'(waveform(sample));
    end
    return data;
  endfunction

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // APB
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits = 0;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 16);
    read_data = prdata;
    psel <= 1'b0;
    penable <= 1'b0;
    if (waits >= 16) abort($sformatf("an access to 0x%04h got no pready", address));
    if (pslverr !== 1'b0) abort($sformatf("an access to 0x%04h ended with pslverr", address));
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      apb_access(1'b0, A_STATUS, 32'h0, status);
      if ((status & mask) == value) return;
    end
    abort({"STATUS never showed ", what});
  endtask

  // Clock edges and core advances
  // Loads and sums are read as the rising edge that registers them arrives,
  // and P and the word entries at the falling edge after it.
  int cycle = 0;
  int advances = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // Record state, cleared before each START
  int loaded;
  int entered;
  int summed;
  bit load_pending;
  int load_cycle [RECORD_WORDS];
  int load_advances [RECORD_WORDS];
  int first_word;
  int first_pair;
  logic signed [21:0] first_total;
  bit corrected;
  int corrected_cycle;
  int corrected_advances;
  int corrected_word;
  logic signed [21:0] corrected_position;
  int advances_seen;

  always @(posedge clk) begin
    if (dut.u_input.push) load_pending = 1'b1;
  end

  // Word and pair sums, with the word found by counting words through the sum stage
  always @(posedge dut.gclk) begin
    advances++;
    if (dut.u_core.u_loop.word_sum_valid) begin
      if (dut.u_core.u_loop.word_sum != 0 && first_word < 0) first_word = summed;
      if (dut.u_core.u_loop.pair_second) begin
        if (summed % 2 == 0) begin
          fault($sformatf("a pair sum closed on word %0d, an even word", summed));
        end else if (dut.u_core.u_loop.first_valid) begin
          logic signed [21:0] total;
          total = 22'(dut.u_core.u_loop.first_sum) + 22'(dut.u_core.u_loop.word_sum);
          if (total != 0 && first_pair < 0) begin
            first_pair = summed / 2;
            first_total = total;
          end
        end
      end
      summed++;
    end
  end

  always @(negedge clk) begin
    if (load_pending) begin
      load_pending = 1'b0;
      if (loaded < RECORD_WORDS) begin
        load_cycle[loaded] = cycle;
        load_advances[loaded] = advances;
      end
      if (loaded == 0 && dut.u_core.u_phase.position != 0) begin
        fault("P was not 0 when the record's first word was loaded");
      end
      loaded++;
    end
    if (advances != advances_seen && dut.u_core.word_valid_stage[0]) begin
      entered++;
    end
    advances_seen = advances;
    if (loaded > 0 && !corrected && dut.u_core.u_phase.position != 0) begin
      corrected = 1'b1;
      corrected_cycle = cycle;
      corrected_advances = advances;
      corrected_word = entered - 1;
      corrected_position = dut.u_core.u_phase.position;
    end
  end

  function automatic logic signed [21:0] correction_of(input logic signed [21:0] total);
    logic signed [21:0] shifted = total >>> KP;
    if (shifted < -32768) return -22'sd32768;
    if (shifted > 32768) return 22'sd32768;
    return shifted;
  endfunction

  // One record with the step on the measured word
  task automatic measure(input int word, input int mode, input int seed);
    string name;
    int    sent = 0;
    int    start_cycle;
    int    advance_count;
    int    cycle_count;

    name = {word % 2 == 0 ? "first" : "second", " word ",
            mode == FULL ? "full rate" : mode == INPUT_STALLS ? "input stalls" : "output stalls"};
    if (mode != FULL) name = $sformatf("%s seed %0d", name, seed);
    random_state = 32'h9E37_79B9 * seed;

    loaded = 0;
    entered = 0;
    summed = 0;
    first_word = -1;
    first_pair = -1;
    corrected = 1'b0;
    advances_seen = advances;
    smp_valid <= 1'b0;
    edg_ready <= 1'b1;

    apb_write(A_CTRL, CMD_START);
    start_cycle = cycle;

    // Streams
    // A held smp_valid is never withdrawn before its transfer.
    while (sent < RECORD_WORDS || !corrected) begin
      @(posedge clk);
      if (smp_valid && smp_ready) sent++;
      if (cycle - start_cycle > RECORD_CYCLES) abort({name, ": the record did not reach the corrected phase"});
      smp_data <= record_word(sent, word);
      if (sent >= RECORD_WORDS) begin
        smp_valid <= 1'b0;
      end else if (!(smp_valid && !smp_ready)) begin
        smp_valid <= mode != INPUT_STALLS || next_random() % 2 == 0;
      end
      // Output stalls begin once the measured word is loaded, so that no
      // earlier word waits ahead of it in the input buffer.
      edg_ready <= mode != OUTPUT_STALLS || loaded <= word || corrected || next_random() % 4 == 0;
    end
    edg_ready <= 1'b1;
    wait_status(ST_IDLE | ST_CMD_BUSY, ST_IDLE, "IDLE after the record");

    // Figures
    // The measured word must make the record's first error, and the position
    // edge must take exactly the correction of its pair.
    figures++;
    advance_count = corrected_advances - load_advances[word];
    cycle_count = corrected_cycle - load_cycle[word];
    if (first_word != word) begin
      fault($sformatf("%s: the first nonzero word sum is word %0d, not word %0d", name, first_word, word));
    end else if (first_pair != word / 2) begin
      fault($sformatf("%s: the first nonzero pair sum is pair %0d, not pair %0d", name, first_pair, word / 2));
    end else if (corrected_position != correction_of(first_total)) begin
      fault($sformatf("%s: P became %0d, not the correction %0d of pair %0d", name, corrected_position,
                      correction_of(first_total), first_pair));
    end
    if (mode == FULL && cycle_count != advance_count) begin
      fault($sformatf("%s: the core stopped in %0d of %0d cycles", name, cycle_count - advance_count, cycle_count));
    end
    if (mode != FULL && cycle_count == advance_count) begin
      fault({name, ": no stall fell between the load and the corrected phase"});
    end
    if (mode == FULL) begin
      $display("latency %s %0d cycles (word %0d loaded, P of word %0d corrected)", name, cycle_count, word,
               corrected_word);
    end else begin
      $display("latency %s %0d advances %0d cycles (word %0d loaded, P of word %0d corrected)", name, advance_count,
               cycle_count, word, corrected_word);
    end
    if (advance_count > limit || (mode == FULL && cycle_count > limit)) over++;
  endtask

  // Verdict, also when the run stops early
  task automatic abort(input string reason);
    $error("LATENCY FAIL: %s", reason);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("limit=%d", limit)) limit = 10;

    // Resets at their minimum length
    fork
      repeat (RST_CYCLES) @(posedge clk);
      repeat (PRESET_CYCLES) @(posedge pclk);
    join
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_status(ST_READY | ST_IDLE | ST_CMD_BUSY | ST_CLEAR_BUSY, ST_READY | ST_IDLE, "ENGINE_READY and IDLE");

    apb_write(A_PERIOD, PERIOD_VALUE);
    apb_write(A_LOOP, LOOP_VALUE);
    apb_write(A_RECORD_LEN, RECORD_WORDS);

    // Records
    for (int word = 2 * PAIR; word <= 2 * PAIR + 1; word++) begin
      measure(word, FULL, 0);
      for (int seed = 1; seed <= STALL_SEEDS; seed++) measure(word, INPUT_STALLS, seed);
      for (int seed = 1; seed <= STALL_SEEDS; seed++) measure(word, OUTPUT_STALLS, seed);
    end

    if (faults != 0 || over != 0) begin
      abort($sformatf("%0d of %0d figures above the limit of %0d, %0d faults in the measurement", over, figures, limit,
                      faults));
    end
    $display("LATENCY PASS");
    $finish;
  end

endmodule
