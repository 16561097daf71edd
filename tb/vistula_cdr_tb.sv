// Self-checking testbench of vistula_cdr against the reference model's cases

`timescale 1ns/1ps

module vistula_cdr_tb;

  // Register map
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_PERIOD = 16'h0010;
  localparam logic [15:0] A_LOOP = 16'h0014;
  localparam logic [15:0] A_THRESH = 16'h0018;
  localparam logic [15:0] A_ADAPT = 16'h001C;
  localparam logic [15:0] A_LEVELS = 16'h0020;
  localparam logic [15:0] A_XTABLE = 16'h0024;
  localparam logic [15:0] A_WIN_LO = 16'h0028;
  localparam logic [15:0] A_WIN_HI = 16'h002C;
  localparam logic [15:0] A_BIN_SHIFT = 16'h0030;
  localparam logic [15:0] A_RECORD_LEN = 16'h0034;
  localparam logic [15:0] A_WORDS = 16'h0040;
  localparam logic [15:0] A_HITS = 16'h0044;
  localparam logic [15:0] A_SLIPS = 16'h0048;
  localparam logic [15:0] A_NOCROSS = 16'h004C;
  localparam logic [15:0] A_QSTALL = 16'h0050;
  localparam logic [15:0] A_CUR_PERIOD = 16'h0054;
  localparam logic [15:0] A_CUR_THRESH = 16'h0058;
  localparam logic [15:0] A_BELOW = 16'h0100;
  localparam logic [15:0] A_BINS = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h5643_4452;

  // STATUS bits
  localparam logic [31:0] ST_READY = 32'h01;
  localparam logic [31:0] ST_IDLE = 32'h02;
  localparam logic [31:0] ST_CMD_BUSY = 32'h04;
  localparam logic [31:0] ST_CLEAR_BUSY = 32'h08;
  localparam logic [31:0] ST_RUNNING = 32'h10;

  // CTRL commands
  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_DRAIN = 32'h2;
  localparam logic [31:0] CMD_CLEAR = 32'h4;
  localparam logic [31:0] CMD_COMMIT = 32'h8;

  // Sizes
  localparam int MAX_WORDS = 4096;
  localparam int BANKS = 12;
  localparam int BINS = 256;
  localparam int ALL_BINS = BANKS * BINS;
  localparam int CONFIG_REGS = 10;

  // Words that may still be binned with the old window after a COMMIT in a
  // record: the input buffer, the core and the rest of a group
  localparam int MIXED_WORDS = 8 + 12 + 4;
  localparam int COMMIT_WORD = 400;
  localparam int MERGE_WORDS = 200;

  // Limits of the bench's own waits
  localparam int APB_WAIT_LIMIT = 400;
  localparam int STATUS_POLLS = 4000;

  // Stream stall modes
  localparam int FULL = 0;
  localparam int RANDOM = 1;
  localparam int LIGHT = 2;
  localparam int NEVER = 3;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic [127:0] smp_data;
  logic         smp_valid;
  wire          smp_ready;
  wire  [63:0]  edg_data;
  wire          edg_valid;
  logic         edg_ready;
  logic [15:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;

  vistula_cdr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .edg_data  (edg_data),
    .edg_valid (edg_valid),
    .edg_ready (edg_ready),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr)
  );

  // Clocks
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.88889;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts 0.222 ns late so that none of its edges meets a clk edge,
  // which keeps resets and APB strobes placed on one clock clear of the other.
  initial begin
    pclk = 1'b0;
    #0.222;
    forever #5.0 pclk = ~pclk;
  end

  // Loop bounds held in variables, so that the compiler does not unroll the
  // loops at every inlined call
  int config_count;
  int counter_count;
  int bank_count;
  int bin_count;
  int meta_count;

  // Verdict
  int    errors;
  string test;
  int    seed;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 12) begin
      $display("ERROR at %0t: %s", $time, text);
    end
    if (errors >= 40) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void abort(input string text);
    $display("ERROR at %0t: %s", $time, text);
    $display("BENCH FAIL %s", text);
    $finish;
  endfunction

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [31:0] sat_add(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic int slots_of(input logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  function automatic logic [15:0] bin_addr(input int index);
    return A_BINS + 16'((index / BINS) * 16'h400) + 16'(4 * (index % BINS));
  endfunction

  // Case files
  logic [31:0]  meta [10];
  logic [31:0]  cfg_mem [128];
  logic [127:0] word_mem [MAX_WORDS];
  logic [63:0]  beat_mem [MAX_WORDS];
  logic [31:0]  bin_mem [ALL_BINS];
  logic [31:0]  count_mem [2 * BANKS];
  string        case_name;

  task automatic need_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      abort({"missing case file ", path});
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    need_file({dir, "meta.hex"});
    need_file({dir, "config.hex"});
    need_file({dir, "words.hex"});
    need_file({dir, "beats.hex"});
    need_file({dir, "bins.hex"});
    need_file({dir, "counters.hex"});
    for (int i = 0; i < meta_count; i++) begin
      meta[i] = 32'hFFFF_FFFF;
    end
    bin_mem[ALL_BINS - 1] = 32'hDEAD_0001;
    count_mem[2 * BANKS - 1] = 32'hDEAD_0002;
    $readmemh({dir, "meta.hex"}, meta);
    if (meta[0] == 0 || meta[0] > MAX_WORDS || meta[1] > MAX_WORDS || meta[2] > 64 || meta[5] == 32'hFFFF_FFFF
        || meta[8] == 32'hFFFF_FFFF || meta[9] == 32'hFFFF_FFFF) begin
      abort({"case ", name, ": meta.hex is incomplete or out of range"});
    end
    $readmemh({dir, "config.hex"}, cfg_mem);
    $readmemh({dir, "words.hex"}, word_mem);
    $readmemh({dir, "beats.hex"}, beat_mem);
    $readmemh({dir, "bins.hex"}, bin_mem);
    $readmemh({dir, "counters.hex"}, count_mem);
    if (bin_mem[ALL_BINS - 1] == 32'hDEAD_0001 || count_mem[2 * BANKS - 1] == 32'hDEAD_0002) begin
      abort({"case ", name, ": bins.hex or counters.hex is short"});
    end
    case_name = name;
  endtask

  // Configuration registers: address, reset value, implemented bits
  logic [15:0] cfg_addr [CONFIG_REGS];
  logic [31:0] cfg_reset [CONFIG_REGS];
  logic [31:0] cfg_bits [CONFIG_REGS];
  logic [31:0] cfg_shadow [CONFIG_REGS];

  function automatic void init_register_table();
    cfg_addr[0] = A_PERIOD;
    cfg_reset[0] = 32'h0004_0000;
    cfg_bits[0] = 32'h000F_FFFF;
    cfg_addr[1] = A_LOOP;
    // the specification leaves the loop gains' reset values to the package
    cfg_reset[1] = {15'h0, cdr_pkg::LOOP_EN_RESET, 3'h0, cdr_pkg::KI_RESET, 3'h0, cdr_pkg::KP_RESET};
    cfg_bits[1] = 32'h0001_1F1F;
    cfg_addr[2] = A_THRESH;
    cfg_reset[2] = 32'h00C0_8040;
    cfg_bits[2] = 32'h00FF_FFFF;
    cfg_addr[3] = A_ADAPT;
    cfg_reset[3] = 32'h0000_0400;
    cfg_bits[3] = 32'h0000_0F01;
    cfg_addr[4] = A_LEVELS;
    cfg_reset[4] = 32'hE0A0_6020;
    cfg_bits[4] = 32'hFFFF_FFFF;
    cfg_addr[5] = A_XTABLE;
    cfg_reset[5] = 32'h00A6_4910;
    cfg_bits[5] = 32'h00FF_FFFF;
    cfg_addr[6] = A_WIN_LO;
    cfg_reset[6] = 32'h0000_FE00;
    cfg_bits[6] = 32'h0000_FFFF;
    cfg_addr[7] = A_WIN_HI;
    cfg_reset[7] = 32'h0000_0200;
    cfg_bits[7] = 32'h0000_FFFF;
    cfg_addr[8] = A_BIN_SHIFT;
    cfg_reset[8] = 32'h0000_0002;
    cfg_bits[8] = 32'h0000_0007;
    cfg_addr[9] = A_RECORD_LEN;
    cfg_reset[9] = 32'h0000_0000;
    cfg_bits[9] = 32'hFFFF_FFFF;
  endfunction

  // Stream state, shared between the test sequence and the stream process
  longint      cycle;
  bit          streams_on;
  int          smp_total;
  int          smp_next;
  int          smp_limit;
  bit          smp_run;
  bit          smp_poison;
  bit          smp_withdraw;
  bit          smp_on_poison;
  int          smp_mode;
  int          smp_burst;
  int          smp_kind;
  logic [31:0] smp_random;
  bit          ready_seen;
  bit          forbid_ready;
  longint      word_cycle [MAX_WORDS];
  longint      last_word_cycle;
  int          reset_age;

  int          beat_total;
  int          beat_next;
  bit          beat_check;
  bit          forbid_edg;
  int          edg_mode;
  int          edg_burst;
  int          edg_kind;
  logic [31:0] edg_random;
  bit          edg_valid_seen;
  logic [63:0] edg_data_seen;
  int          edg_quiet;
  longint      beat_cycle [MAX_WORDS];
  logic [63:0] beat_seen [MAX_WORDS];
  logic [3:0]  beat_slots [MAX_WORDS];

  // One stall decision: 1 offers a word or takes a beat in the coming cycle
  function automatic bit stall_draw(input int mode, inout int burst, inout int kind, inout logic [31:0] state);
    logic [31:0] r;
    if (mode == FULL) begin
      return 1'b1;
    end
    if (mode == NEVER) begin
      return 1'b0;
    end
    if (burst <= 0) begin
      r = next_random(state);
      kind = int'(r[2:0]);
      if (mode == LIGHT && kind > 4) begin
        kind = 3;
      end
      case (kind)
        0, 1, 2: burst = 1 + int'(r[15:8]) % 64;
        3, 4: burst = 8 + int'(r[15:8]) % 48;
        5, 6: burst = 1 + int'(r[15:8]) % 24;
        default: burst = 40 + int'(r[15:8]) % 120;
      endcase
    end
    burst--;
    if (kind <= 2) begin
      return 1'b1;
    end
    if (kind <= 4) begin
      r = next_random(state);
      return r[9];
    end
    return 1'b0;
  endfunction

  // Both streams act on the falling edge of the engine's clock: what was seen
  // here is what the next rising edge samples, and the transfer decided there
  // is counted at the following falling edge. In scan capture that clock is
  // scan_clk.
  bit scan_capture;

  task automatic stream_edge();
    bit          took;
    bit          offer;
    logic [31:0] r;

    cycle = cycle + 1;

    // reset bookkeeping
    if (rst_n !== 1'b1) begin
      reset_age = reset_age + 1;
      edg_quiet = 4;
      beat_check = 1'b0;
      if (reset_age >= 3) begin
        forbid_ready = 1'b1;
        forbid_edg = 1'b1;
      end
    end else begin
      reset_age = 0;
    end

    // sample stream
    took = smp_valid && ready_seen;
    if (took && streams_on) begin
      if (smp_on_poison) begin
        fail($sformatf("a word past the record end was taken (record of %0d words)", smp_total));
      end else if (smp_next < MAX_WORDS) begin
        word_cycle[smp_next] = cycle;
        last_word_cycle = cycle;
        smp_next = smp_next + 1;
      end
    end
    ready_seen = (smp_ready === 1'b1);
    if (streams_on && smp_ready !== 1'b0 && smp_ready !== 1'b1) begin
      fail("smp_ready is unknown");
    end
    if (streams_on && forbid_ready && smp_ready === 1'b1) begin
      fail("smp_ready is high while the engine is in reset or idle");
    end
    if (smp_withdraw || !(smp_valid && !took)) begin
      offer = stall_draw(smp_mode, smp_burst, smp_kind, smp_random);
      r = next_random(smp_random);
      smp_on_poison = 1'b0;
      if (!smp_withdraw && smp_run && smp_next < smp_total && smp_next < smp_limit && offer) begin
        smp_valid = 1'b1;
        smp_data = word_mem[smp_next];
      end else if (!smp_withdraw && smp_poison && smp_next >= smp_total) begin
        smp_valid = 1'b1;
        smp_data = {r, ~r, r ^ 32'h5A5A_A5A5, r + 32'h1234_5678};
        smp_on_poison = 1'b1;
      end else begin
        smp_valid = 1'b0;
        smp_data = {r + 32'h1234_5678, r ^ 32'h5A5A_A5A5, ~r, r};
      end
    end

    // edge-time stream
    took = edg_valid_seen && edg_ready;
    if (took && streams_on) begin
      if (beat_check) begin
        if (beat_next >= beat_total) begin
          fail($sformatf("beat %0d is one more than the %0d expected: %h", beat_next, beat_total, edg_data_seen));
        end else if (edg_data_seen !== beat_mem[beat_next]) begin
          fail($sformatf("beat %0d: expected %h, got %h", beat_next, beat_mem[beat_next], edg_data_seen));
        end
      end
      if (beat_next < MAX_WORDS) begin
        beat_cycle[beat_next] = cycle;
        beat_slots[beat_next] = edg_data_seen[63:60];
        beat_seen[beat_next] = edg_data_seen;
      end
      beat_next = beat_next + 1;
    end
    if (edg_quiet > 0) begin
      edg_quiet = edg_quiet - 1;
    end else if (streams_on && edg_valid_seen && !edg_ready) begin
      if (edg_valid !== 1'b1) begin
        fail("edg_valid fell without a transfer");
      end else if (edg_data !== edg_data_seen) begin
        fail("edg_data changed while edg_valid waited for edg_ready");
      end
    end
    edg_valid_seen = (edg_valid === 1'b1);
    edg_data_seen = edg_data;
    if (streams_on && edg_valid !== 1'b0 && edg_valid !== 1'b1) begin
      fail("edg_valid is unknown");
    end
    if (streams_on && forbid_edg && edg_valid === 1'b1) begin
      fail("edg_valid is high after an engine reset");
    end
    edg_ready = stall_draw(edg_mode, edg_burst, edg_kind, edg_random);
  endtask

  always @(negedge clk) begin
    if (!scan_capture) begin
      stream_edge();
    end
  end

  always @(negedge scan_clk) begin
    if (scan_capture) begin
      stream_edge();
    end
  end

  // APB master, acting on the falling pclk edge. An access starts at once if
  // pclk is low, so back-to-back accesses need no idle cycle and an access
  // started right after a reset has its setup edge in the first pclk cycle.
  // One process serves every access, so the tasks that the simulator inlines
  // at each call stay small.
  // With apb_through_reset set, presetn neither stops an access from starting
  // nor ends one that pready has already answered. Such an access is abandoned
  // only at a falling edge that finds presetn low and pready low, so the bench
  // sees every answer that the design gives while its reset takes effect.
  bit          apb_request;
  bit          apb_done;
  bit          apb_through_reset;
  bit          apb_write_q;
  logic [15:0] apb_addr_q;
  logic [31:0] apb_wdata_q;
  logic [31:0] apb_rdata_q;
  bit          apb_err_q;
  bit          apb_aborted_q;

  task automatic apb_idle();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  initial begin : apb_master
    int waits;
    apb_request = 1'b0;
    apb_done = 1'b0;
    apb_through_reset = 1'b0;
    forever begin
      wait (apb_request);
      apb_request = 1'b0;
      apb_rdata_q = 32'h0;
      apb_err_q = 1'b0;
      apb_aborted_q = 1'b0;
      if (pclk !== 1'b0) begin
        @(negedge pclk);
      end
      if (presetn !== 1'b1 && !apb_through_reset) begin
        apb_aborted_q = 1'b1;
      end else begin
        paddr = apb_addr_q;
        pwrite = apb_write_q;
        pwdata = apb_wdata_q;
        psel = 1'b1;
        penable = 1'b0;
        @(negedge pclk);
        if (presetn !== 1'b1 && (pready !== 1'b1 || !apb_through_reset)) begin
          apb_aborted_q = 1'b1;
        end else begin
          penable = 1'b1;
          waits = 0;
          while (pready !== 1'b1 && !apb_aborted_q) begin
            @(negedge pclk);
            if (presetn !== 1'b1 && (pready !== 1'b1 || !apb_through_reset)) begin
              apb_aborted_q = 1'b1;
            end
            waits++;
            if (waits > APB_WAIT_LIMIT) begin
              abort($sformatf("time-out: no pready for the access to 0x%04h", apb_addr_q));
            end
          end
          if (!apb_aborted_q) begin
            apb_rdata_q = prdata;
            apb_err_q = (pslverr !== 1'b0);
            @(negedge pclk);
          end
        end
        apb_idle();
      end
      apb_done = 1'b1;
    end
  end

  task automatic apb_xfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err, output bit aborted);
    apb_write_q = write;
    apb_addr_q = addr;
    apb_wdata_q = wdata;
    apb_done = 1'b0;
    apb_request = 1'b1;
    wait (apb_done);
    rdata = apb_rdata_q;
    err = apb_err_q;
    aborted = apb_aborted_q;
  endtask

  task automatic apb_read_raw(input logic [15:0] addr, output logic [31:0] data, output bit err);
    bit aborted;
    apb_xfer(1'b0, addr, 32'h0, data, err, aborted);
    err = err | aborted;
  endtask

  task automatic apb_write_raw(input logic [15:0] addr, input logic [31:0] data, output bit err);
    logic [31:0] unused;
    bit aborted;
    apb_xfer(1'b1, addr, data, unused, err, aborted);
    err = err | aborted;
  endtask

  task automatic do_read(input logic [15:0] addr, output logic [31:0] data);
    bit err;
    apb_read_raw(addr, data, err);
    if (err) begin
      fail($sformatf("read of 0x%04h ended with pslverr", addr));
    end
  endtask

  task automatic do_write(input logic [15:0] addr, input logic [31:0] data);
    bit err;
    apb_write_raw(addr, data, err);
    if (err) begin
      fail($sformatf("write of %h to 0x%04h ended with pslverr", data, addr));
    end
    for (int i = 0; i < config_count; i++) begin
      if (cfg_addr[i] == addr) begin
        cfg_shadow[i] = data & cfg_bits[i];
      end
    end
  endtask

  task automatic do_expect(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    do_read(addr, data);
    if (data !== value) begin
      fail($sformatf("%s: 0x%04h reads %h, expected %h", what, addr, data, value));
    end
  endtask

  task automatic do_error(input bit write, input logic [15:0] addr, input string what);
    logic [31:0] data;
    bit err;
    if (write) begin
      apb_write_raw(addr, 32'hFFFF_FFFF, err);
    end else begin
      apb_read_raw(addr, data, err);
    end
    if (!err) begin
      fail($sformatf("%s at 0x%04h did not end with pslverr", what, addr));
    end
  endtask

  task automatic do_status(output logic [31:0] status);
    do_read(A_STATUS, status);
  endtask

  task automatic do_wait(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int n = 0; n < STATUS_POLLS; n++) begin
      do_status(status);
      if ((status & mask) == value) begin
        return;
      end
    end
    abort({"time-out waiting for STATUS ", what});
  endtask

  task automatic do_command(input logic [31:0] bits);
    do_write(A_CTRL, bits);
    do_wait(ST_CMD_BUSY, 32'h0, "CMD_BUSY clear");
  endtask

  task automatic do_ready();
    do_wait(ST_READY | ST_IDLE | ST_CMD_BUSY | ST_CLEAR_BUSY, ST_READY | ST_IDLE, "ENGINE_READY and IDLE");
  endtask

  // Configuration
  bit auto_end;

  task automatic do_defaults();
    for (int i = 0; i < config_count; i++) begin
      do_write(cfg_addr[i], cfg_reset[i]);
    end
  endtask

  task automatic do_registers(input string what);
    do_expect(A_ID, ID_VALUE, what);
    for (int i = 0; i < config_count; i++) begin
      do_expect(cfg_addr[i], cfg_shadow[i], what);
    end
  endtask

  task automatic shadow_reset_values();
    for (int i = 0; i < config_count; i++) begin
      cfg_shadow[i] = cfg_reset[i];
    end
  endtask

  // Defaults, then the case's writes. With use_drain the record length is
  // cleared again, so that the bench ends the record with DRAIN.
  task automatic do_program(input bit use_drain);
    logic [31:0] record_len;
    record_len = 32'h0;
    do_defaults();
    for (int i = 0; i < int'(meta[2]); i++) begin
      do_write(cfg_mem[2 * i][15:0], cfg_mem[2 * i + 1]);
      if (cfg_mem[2 * i][15:0] == A_RECORD_LEN) begin
        record_len = cfg_mem[2 * i + 1];
      end
    end
    if (use_drain) begin
      do_write(A_RECORD_LEN, 32'h0);
      record_len = 32'h0;
    end
    auto_end = (record_len != 32'h0);
    if (auto_end && record_len != meta[0]) begin
      fail($sformatf("case %s: RECORD_LEN %0d differs from its %0d words", case_name, record_len, meta[0]));
    end
  endtask

  // Expected histograms, summed over the records since the last clear
  logic [31:0] exp_bin [ALL_BINS];
  logic [31:0] exp_count [2 * BANKS];
  longint      exp_hits;
  logic [31:0] got_bin [ALL_BINS];
  logic [31:0] got_count [2 * BANKS];
  logic [31:0] seen_bin [ALL_BINS];
  logic [31:0] limit_bin [ALL_BINS];

  function automatic void clear_expected();
    for (int k = 0; k < bin_count; k++) begin
      exp_bin[k] = 32'h0;
      seen_bin[k] = 32'h0;
    end
    for (int k = 0; k < counter_count; k++) begin
      exp_count[k] = 32'h0;
    end
    exp_hits = 0;
  endfunction

  function automatic void add_expected();
    for (int k = 0; k < bin_count; k++) begin
      exp_bin[k] = sat_add(exp_bin[k], bin_mem[k]);
    end
    for (int k = 0; k < counter_count; k++) begin
      exp_count[k] = sat_add(exp_count[k], count_mem[k]);
    end
    exp_hits = exp_hits + longint'(meta[3]);
  endfunction

  task automatic do_read_hist();
    logic [31:0] data;
    for (int k = 0; k < bin_count; k++) begin
      do_read(bin_addr(k), data);
      got_bin[k] = data;
    end
    for (int b = 0; b < bank_count; b++) begin
      do_read(A_BELOW + 16'(8 * b), data);
      got_count[2 * b] = data;
      do_read(A_BELOW + 16'(8 * b + 4), data);
      got_count[2 * b + 1] = data;
    end
  endtask

  // Compares got_* with exp_* and the total with the hits of those records
  task automatic do_check_hist(input string what);
    longint total;
    int     bad;
    total = 0;
    bad = 0;
    for (int k = 0; k < bin_count; k++) begin
      total = total + longint'(got_bin[k]);
      if (got_bin[k] !== exp_bin[k]) begin
        bad++;
        if (bad <= 4) begin
          fail($sformatf("%s: bank %0d bin %0d expected %0d, got %0d", what, k / BINS, k % BINS, exp_bin[k], got_bin[k]));
        end
      end
    end
    for (int k = 0; k < counter_count; k++) begin
      total = total + longint'(got_count[k]);
      if (got_count[k] !== exp_count[k]) begin
        bad++;
        if (bad <= 4) begin
          fail($sformatf("%s: bank %0d %s expected %0d, got %0d", what, k / 2, (k % 2 == 1) ? "ABOVE" : "BELOW", exp_count[k], got_count[k]));
        end
      end
    end
    if (bad > 4) begin
      fail($sformatf("%s: %0d histogram entries differ in all", what, bad));
    end
    if (total != exp_hits) begin
      fail($sformatf("%s: bins, BELOW and ABOVE add up to %0d, HITS were %0d", what, total, exp_hits));
    end
    $display("%s: %0d bins and 24 counters read, %0d hits, %0d differ", what, ALL_BINS, total, bad);
  endtask

  task automatic do_readout(input string what);
    do_read_hist();
    do_check_hist(what);
  endtask

  // Records
  task automatic arm_streams(input int smp_mode_in, input int edg_mode_in);
    smp_run = 1'b0;
    smp_poison = 1'b0;
    smp_withdraw = 1'b1;
    repeat (3) @(posedge clk);
    smp_total = int'(meta[0]);
    smp_next = 0;
    smp_limit = MAX_WORDS;
    smp_mode = smp_mode_in;
    smp_burst = 0;
    edg_mode = edg_mode_in;
    edg_burst = 0;
    beat_total = int'(meta[1]);
    beat_next = 0;
    beat_check = 1'b1;
    last_word_cycle = 0;
    smp_withdraw = 1'b0;
    smp_run = 1'b1;
    smp_poison = auto_end;
  endtask

  task automatic do_start();
    logic [31:0] status;
    forbid_ready = 1'b0;
    forbid_edg = 1'b0;
    do_write(A_CTRL, CMD_START);
    do_wait(ST_CMD_BUSY, 32'h0, "CMD_BUSY clear after START");
    do_status(status);
    if ((status & ST_IDLE) != 0 && smp_next < smp_total) begin
      fail("STATUS shows IDLE after START");
    end
  endtask

  task automatic wait_words(input int count);
    longint limit;
    limit = cycle + 400 * longint'(count) + 50000;
    while (smp_next < count) begin
      @(posedge clk);
      if (cycle > limit) begin
        abort($sformatf("time-out: %0d of %0d words taken", smp_next, count));
      end
    end
  endtask

  task automatic wait_beats();
    longint limit;
    limit = cycle + 40000;
    while (beat_next < beat_total) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("time-out: %0d of %0d beats received", beat_next, beat_total));
        return;
      end
    end
    repeat (48) @(posedge clk);
  endtask

  // Ends the record (by its length, or by DRAIN once every word is taken),
  // waits for IDLE and the last beat, and checks the counters.
  task automatic do_end(input string what);
    logic [31:0] data;
    wait_words(smp_total);
    if (!auto_end) begin
      for (int n = 0; n < STATUS_POLLS; n++) begin
        do_read(A_WORDS, data);
        if (data == meta[0]) begin
          break;
        end
      end
      if (data != meta[0]) begin
        abort($sformatf("%s: WORDS stays at %0d, not %0d", what, data, meta[0]));
      end
      do_command(CMD_DRAIN);
    end
    do_wait(ST_IDLE | ST_RUNNING, ST_IDLE, "IDLE at the record end");
    smp_run = 1'b0;
    smp_poison = 1'b0;
    smp_withdraw = 1'b1;
    forbid_ready = 1'b1;
    wait_beats();
    smp_withdraw = 1'b0;
    if (beat_next != beat_total) begin
      fail($sformatf("%s: %0d beats, expected %0d", what, beat_next, beat_total));
    end
    do_expect(A_WORDS, meta[0], {what, " WORDS"});
    do_expect(A_HITS, meta[3], {what, " HITS"});
    do_expect(A_SLIPS, meta[4], {what, " SLIPS"});
    do_expect(A_NOCROSS, meta[5], {what, " NOCROSS"});
    do_expect(A_CUR_PERIOD, meta[8], {what, " CUR_PERIOD after the last complete pair"});
    do_expect(A_CUR_THRESH, meta[9], {what, " CUR_THRESH of the last word"});
    add_expected();
    $display("%s: %0d words, %0d beats, %0d hits, %0d slips, %0d without crossing", what, meta[0], beat_next, meta[3], meta[4], meta[5]);
  endtask

  task automatic do_play(input string name, input int smp_mode_in, input int edg_mode_in, input bit use_drain);
    load_case(name);
    do_program(use_drain);
    arm_streams(smp_mode_in, edg_mode_in);
    do_start();
    do_end(name);
  endtask

  // After an engine reset: the access in the first pclk cycle ends with
  // pslverr, START is refused, reads before ENGINE_READY give pslverr or zero,
  // and the read in the first cycle after ENGINE_READY gives zero.
  task automatic do_after_reset(input int hot, input string what);
    logic [31:0] data;
    logic [31:0] status;
    bit          err;
    int          polls;
    realtime     released;
    released = $realtime;
    apb_read_raw(bin_addr(hot), data, err);
    if (!err) begin
      fail($sformatf("%s: histogram read in the first pclk cycle after rst_n gave %0d without pslverr", what, data));
    end
    apb_write_raw(A_CTRL, CMD_START, err);
    if (!err) begin
      fail($sformatf("%s: START before ENGINE_READY did not end with pslverr", what));
    end
    polls = 0;
    forever begin
      do_status(status);
      if ((status & ST_READY) != 0) begin
        // functional reset for 8 cycles, then the 128-cycle self-clear
        if ($realtime - released < 136.0 * period_ns) begin
          fail($sformatf("%s: ENGINE_READY %.1f ns after rst_n, before the self-clear can end", what, $realtime - released));
        end
        break;
      end
      apb_read_raw(bin_addr(hot), data, err);
      if (!err && data != 0) begin
        fail($sformatf("%s: bank %0d bin %0d reads %0d before ENGINE_READY", what, hot / BINS, hot % BINS, data));
      end
      polls++;
      if (polls > STATUS_POLLS) begin
        abort({what, ": time-out waiting for ENGINE_READY"});
      end
    end
    apb_read_raw(bin_addr(hot), data, err);
    if (err || data != 0) begin
      fail($sformatf("%s: first read after ENGINE_READY gave %0d, pslverr %0d", what, data, err));
    end
    do_ready();
    do_status(status);
    if ((status & (ST_RUNNING | ST_CMD_BUSY | ST_CLEAR_BUSY)) != 0) begin
      fail($sformatf("%s: STATUS %h after the engine reset", what, status));
    end
    clear_expected();
  endtask

  // Operations process: every helper above runs here, and the tests reach
  // them through the small tasks below, so each helper is compiled once.
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_EXPECT = 3;
  localparam int OP_ERROR = 4;
  localparam int OP_WAIT = 5;
  localparam int OP_COMMAND = 6;
  localparam int OP_READY = 7;
  localparam int OP_REGISTERS = 8;
  localparam int OP_PROGRAM = 9;
  localparam int OP_START = 10;
  localparam int OP_END = 11;
  localparam int OP_PLAY = 12;
  localparam int OP_READ_HIST = 13;
  localparam int OP_CHECK_HIST = 14;
  localparam int OP_READOUT = 15;
  localparam int OP_AFTER_RESET = 16;

  int          op_code;
  logic [15:0] op_addr;
  logic [31:0] op_data;
  logic [31:0] op_mask;
  int          op_a;
  int          op_b;
  int          op_c;
  string       op_text;
  logic [31:0] op_result;
  bit          op_request;
  bit          op_done;
  bit          op_busy;

  initial begin : operations
    op_request = 1'b0;
    op_done = 1'b0;
    op_busy = 1'b0;
    forever begin
      wait (op_request);
      op_request = 1'b0;
      case (op_code)
        OP_READ: do_read(op_addr, op_result);
        OP_WRITE: do_write(op_addr, op_data);
        OP_EXPECT: do_expect(op_addr, op_data, op_text);
        OP_ERROR: do_error(op_a != 0, op_addr, op_text);
        OP_WAIT: do_wait(op_mask, op_data, op_text);
        OP_COMMAND: do_command(op_data);
        OP_READY: do_ready();
        OP_REGISTERS: do_registers(op_text);
        OP_PROGRAM: do_program(op_a != 0);
        OP_START: do_start();
        OP_END: do_end(op_text);
        OP_PLAY: do_play(op_text, op_a, op_b, op_c != 0);
        OP_READ_HIST: do_read_hist();
        OP_CHECK_HIST: do_check_hist(op_text);
        OP_READOUT: do_readout(op_text);
        OP_AFTER_RESET: do_after_reset(op_a, op_text);
        default: abort("unknown operation");
      endcase
      op_done = 1'b1;
    end
  end

  task automatic operation(input int code, input logic [15:0] addr, input logic [31:0] data, input logic [31:0] mask,
                           input int a, input int b, input int c, input string text);
    wait (!op_busy);
    op_busy = 1'b1;
    op_code = code;
    op_addr = addr;
    op_data = data;
    op_mask = mask;
    op_a = a;
    op_b = b;
    op_c = c;
    op_text = text;
    op_done = 1'b0;
    op_request = 1'b1;
    wait (op_done);
    op_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data);
    operation(OP_READ, addr, 32'h0, 32'h0, 0, 0, 0, "");
    data = op_result;
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data);
    operation(OP_WRITE, addr, data, 32'h0, 0, 0, 0, "");
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string what);
    operation(OP_EXPECT, addr, value, 32'h0, 0, 0, 0, what);
  endtask

  task automatic expect_error(input bit write, input logic [15:0] addr, input string what);
    operation(OP_ERROR, addr, 32'h0, 32'h0, int'(write), 0, 0, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(A_STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    operation(OP_WAIT, 16'h0, value, mask, 0, 0, 0, what);
  endtask

  task automatic command(input logic [31:0] bits);
    operation(OP_COMMAND, 16'h0, bits, 32'h0, 0, 0, 0, "");
  endtask

  task automatic wait_engine_ready();
    operation(OP_READY, 16'h0, 32'h0, 32'h0, 0, 0, 0, "");
  endtask

  task automatic check_registers(input string what);
    operation(OP_REGISTERS, 16'h0, 32'h0, 32'h0, 0, 0, 0, what);
  endtask

  task automatic program_case(input bit use_drain);
    operation(OP_PROGRAM, 16'h0, 32'h0, 32'h0, int'(use_drain), 0, 0, "");
  endtask

  task automatic start_record();
    operation(OP_START, 16'h0, 32'h0, 32'h0, 0, 0, 0, "");
  endtask

  task automatic end_record(input string what);
    operation(OP_END, 16'h0, 32'h0, 32'h0, 0, 0, 0, what);
  endtask

  task automatic play_case(input string name, input int smp_mode_in, input int edg_mode_in, input bit use_drain);
    operation(OP_PLAY, 16'h0, 32'h0, 32'h0, smp_mode_in, edg_mode_in, int'(use_drain), name);
  endtask

  task automatic read_histograms();
    operation(OP_READ_HIST, 16'h0, 32'h0, 32'h0, 0, 0, 0, "");
  endtask

  task automatic check_histograms(input string what);
    operation(OP_CHECK_HIST, 16'h0, 32'h0, 32'h0, 0, 0, 0, what);
  endtask

  task automatic readout(input string what);
    operation(OP_READOUT, 16'h0, 32'h0, 32'h0, 0, 0, 0, what);
  endtask

  task automatic after_engine_reset(input int hot, input string what);
    operation(OP_AFTER_RESET, 16'h0, 32'h0, 32'h0, hot, 0, 0, what);
  endtask

  // Resets
  task automatic engine_reset(input int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int edges);
    if (pclk !== 1'b0) begin
      @(negedge pclk);
    end
    presetn = 1'b0;
    repeat (edges) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Resets asserted now (between edges of both clocks). presetn ends at the
  // falling pclk edge after four rising ones, rst_n after 64 rising clk edges.
  task automatic reset_kind(input int kind);
    fork
      begin
        if (kind != 1) begin
          rst_n = 1'b0;
          repeat (64) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      end
      begin
        if (kind != 0) begin
          presetn = 1'b0;
          repeat (4) @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b1;
        end
      end
    join
  endtask

  task automatic power_on();
    logic [31:0] status;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_idle();
    paddr = 16'h0;
    pwdata = 32'h0;
    repeat (12) @(negedge pclk);
    presetn = 1'b1;
    read_status(status);
    if ((status & ST_READY) != 0) begin
      fail("ENGINE_READY is set while rst_n is asserted");
    end
    @(negedge clk);
    rst_n = 1'b1;
    streams_on = 1'b1;
    forbid_ready = 1'b1;
    forbid_edg = 1'b1;
    wait_engine_ready();
    shadow_reset_values();
    check_registers("reset values");
    clear_expected();
  endtask

  // Histogram reads while the record runs: every value lies between the last
  // one read from that bin and limit_bin.
  int  hot_list [ALL_BINS];
  int  hot_count;
  bit  reader_on;
  int  reader_reads;
  logic [31:0] main_random;

  function automatic void make_hot_list();
    hot_count = 0;
    for (int k = 0; k < bin_count; k++) begin
      if (bin_mem[k] != 0) begin
        hot_list[hot_count] = k;
        hot_count++;
      end
    end
  endfunction

  task automatic background_reads();
    logic [31:0] data;
    logic [31:0] r;
    int          k;
    while (reader_on) begin
      r = next_random(main_random);
      if (hot_count > 0 && r[3:0] != 0) begin
        k = hot_list[int'(r[31:8]) % hot_count];
      end else begin
        k = int'(r[31:8]) % ALL_BINS;
      end
      apb_read(bin_addr(k), data);
      reader_reads++;
      if (data > limit_bin[k]) begin
        fail($sformatf("bank %0d bin %0d reads %0d during the record, above its final %0d", k / BINS, k % BINS, data, limit_bin[k]));
      end
      if (data < seen_bin[k]) begin
        fail($sformatf("bank %0d bin %0d went down from %0d to %0d", k / BINS, k % BINS, seen_bin[k], data));
      end
      seen_bin[k] = data;
    end
  endtask

  task automatic words_then_stop(input int count);
    wait_words(count);
    reader_on = 1'b0;
  endtask

  function automatic int largest_bin();
    int best;
    best = 0;
    for (int k = 0; k < bin_count; k++) begin
      if (bin_mem[k] > bin_mem[best]) begin
        best = k;
      end
    end
    return best;
  endfunction

  // Tests

  task automatic test_workload();
    logic [31:0] stops;
    longint      first;
    longint      slots;
    real         rate;
    play_case("random_t4", FULL, FULL, 1'b0);
    first = beat_cycle[0];
    slots = 0;
    for (int i = 0; i < beat_next && i < MAX_WORDS; i++) begin
      if (beat_cycle[i] <= last_word_cycle) begin
        slots = slots + longint'(slots_of(beat_slots[i]));
      end
    end
    rate = real'(slots) / real'(last_word_cycle - first + 1);
    apb_read(A_QSTALL, stops);
    $display("FIGURE ui_per_cycle %.4f", rate);
    $display("FIGURE queue_stop_cycles %0d", stops);
    if (rate < 3.9) begin
      fail($sformatf("%.4f UI a cycle at full rate, below 3.9", rate));
    end
    readout("random_t4");
  endtask

  // One word repeated at T = 4.0 with the loop off, so the instants sit on
  // samples 0, 4, 8 and 12 and alternate between levels low and high. Every
  // edge passes c - 32 and c + 32 around its threshold c, half a sample after
  // sample 2 or 6 (TIE 64, bin 144, macro word 72) or after sample 9 or 13
  // (TIE -64, bin 112, macro word 56). Each word thus gives the banks of
  // low>high and high>low one hit in each macro word. The record's first
  // instant makes no hit.
  function automatic int bank_of(input int from, input int to);
    return (to < from) ? 3 * from + to : 3 * from + to - 1;
  endfunction

  function automatic void make_merge_case(input int low, input int high, input int words);
    int           rising;
    int           falling;
    int           select;
    logic [7:0]   level_low;
    logic [7:0]   level_high;
    logic [7:0]   below;
    logic [7:0]   above;
    logic [7:0]   samples [16];
    logic [127:0] data;
    rising = bank_of(low, high);
    falling = bank_of(high, low);
    select = int'(cfg_reset[5][2 * rising +: 2]);
    if (select == 3) begin
      select = 2;
    end
    level_low = cfg_reset[4][8 * low +: 8];
    level_high = cfg_reset[4][8 * high +: 8];
    below = cfg_reset[2][8 * select +: 8] - 8'd32;
    above = cfg_reset[2][8 * select +: 8] + 8'd32;
    samples = '{level_low, level_low, below, above, level_high, level_high, above, below,
                level_low, below, above, level_high, level_high, above, below, level_low};
    for (int i = 0; i < 16; i++) begin
      data[8*i +: 8] = samples[i];
    end
    for (int w = 0; w < words; w++) begin
      word_mem[w] = data;
      beat_mem[w] = {4'hF, 16'(w), 11'd768, 11'd512, 11'd256, 11'd0};
    end
    for (int k = 0; k < bin_count; k++) begin
      bin_mem[k] = 32'h0;
    end
    for (int k = 0; k < counter_count; k++) begin
      count_mem[k] = 32'h0;
    end
    bin_mem[rising * BINS + 112] = 32'(words);
    bin_mem[rising * BINS + 144] = 32'(words);
    bin_mem[falling * BINS + 112] = 32'(words - 1);
    bin_mem[falling * BINS + 144] = 32'(words);
    cfg_mem[0] = 32'(A_LOOP);
    cfg_mem[1] = cfg_reset[1] & ~32'h0001_0000;
    cfg_mem[2] = 32'(A_RECORD_LEN);
    cfg_mem[3] = 32'(words);
    meta[0] = 32'(words);
    meta[1] = 32'(words);
    meta[2] = 32'd2;
    meta[3] = 32'(4 * words - 1);
    meta[4] = 32'h0;
    meta[5] = 32'h0;
    meta[6] = 32'hFFFF_FFFF;
    meta[7] = 32'hFFFF_FFFF;
    meta[8] = 32'h0004_0000;
    meta[9] = cfg_reset[2];
    case_name = $sformatf("merge %0d-%0d", low, high);
  endfunction

  task automatic test_stalls();
    longint start;
    logic [31:0] stops;
    logic [31:0] stops_before;
    int          gaps;
    start = cycle;
    play_case("random_t4", RANDOM, RANDOM, seed[0]);
    apb_read(A_QSTALL, stops);
    $display("stalls: %0d cycles for %0d words, %0d queue stop cycles", cycle - start, smp_total, stops);

    // two hits a word to every bank in turn, at full rate so that the queues fill
    play_case("level_pairs", FULL, FULL, 1'b0);
    apb_read(A_QSTALL, stops);
    $display("stalls: level_pairs brings the queue stop cycles to %0d", stops);
    readout("random_t4 with stalls, then level_pairs");

    // Two hits a word in two macro words to every bank in turn, at full rate.
    // One of each word's hits meets the tail that the word before left, with
    // at most two hits on one half, and merges. So a bank gains at most one
    // entry a word and the read-modify-write retires one a cycle, which holds
    // a queue at three entries or fewer, below QUEUE_START = 4. No queue may
    // stop the core, so QSTALL must not move and the words must be taken back
    // to back. Without the merge a bank gains two entries a word.
    for (int low = 0; low < 3; low++) begin
      for (int high = low + 1; high < 4; high++) begin
        apb_read(A_QSTALL, stops_before);
        make_merge_case(low, high, MERGE_WORDS);
        program_case(1'b0);
        arm_streams(FULL, FULL);
        start_record();
        end_record(case_name);
        apb_read(A_QSTALL, stops);
        gaps = 0;
        for (int w = 1; w < smp_total; w++) begin
          if (word_cycle[w] != word_cycle[w - 1] + 1) begin
            gaps++;
          end
        end
        $display("stalls: %s takes %0d words in %0d cycles, queue stop cycles %0d to %0d", case_name, smp_total, word_cycle[smp_total - 1] - word_cycle[0] + 1, stops_before, stops);
        if (stops != stops_before) begin
          fail($sformatf("%s: QSTALL rose from %0d to %0d, although merging keeps every queue below its start threshold", case_name, stops_before, stops));
        end
        if (gaps != 0) begin
          fail($sformatf("%s: %0d of %0d words were not taken in the cycle after the word before", case_name, gaps, smp_total - 1));
        end
      end
    end
    readout("random_t4 with stalls, level_pairs and merge");
  endtask

  task automatic test_reset_engine();
    int          hot;
    int          stop_word;
    logic [31:0] data;
    logic [31:0] held;
    bit          err;
    time         read_end;
    time         release_time;

    // alt03 with stalls, reset while words flow and a histogram read is in flight
    load_case("alt03");
    program_case(1'b0);
    arm_streams(RANDOM, RANDOM);
    start_record();
    stop_word = 150 + int'(next_random(main_random) % 300);
    wait_words(stop_word);
    hot = largest_bin();
    apb_read(bin_addr(hot), held);
    $display("reset_engine: rst_n at word %0d, bank %0d bin %0d holds %0d", stop_word, hot / BINS, hot % BINS, held);
    fork
      begin
        apb_read_raw(bin_addr(hot), data, err);
        read_end = $time;
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        repeat (int'(next_random(main_random) % 8)) @(negedge clk);
        engine_reset(64);
        release_time = $time;
      end
    join
    if (read_end > release_time) begin
      fail("the histogram read in flight at rst_n ended after rst_n was released");
    end
    after_engine_reset(hot, "rst_n in traffic");
    check_registers("registers after rst_n");

    // random_t4, input starved and edge stream stopped, so the core's gates are closed
    load_case("random_t4");
    program_case(1'b0);
    arm_streams(FULL, FULL);
    stop_word = 100 + int'(next_random(main_random) % 200);
    smp_limit = stop_word;
    start_record();
    wait_words(stop_word);
    edg_mode = NEVER;
    repeat (200) @(posedge clk);
    hot = largest_bin();
    apb_read(bin_addr(hot), held);
    $display("reset_engine: rst_n with the core stopped at word %0d, bank %0d bin %0d holds %0d", stop_word, hot / BINS, hot % BINS, held);

    // words are offered again from the first reset cycle on
    @(negedge clk);
    rst_n = 1'b0;
    smp_limit = MAX_WORDS;
    edg_mode = RANDOM;
    repeat (64) @(negedge clk);
    rst_n = 1'b1;
    after_engine_reset(hot, "rst_n with the core stopped");

    play_case("t4_cross", RANDOM, RANDOM, 1'b0);
    readout("t4_cross after rst_n");
  endtask

  // presetn falls cut_ns from the setup edge of a COMMIT (negative before it)
  // and stays low for four pclk cycles, the minimum. The COMMIT carries a new
  // THRESH. It must be in force if the write ended OKAY, and must not be if
  // it ended with pslverr or had no answer before the APB side went into
  // reset. presetn also resets the THRESH register, so the set in force is
  // read as CUR_THRESH once more words have been decided.
  localparam int CUTS = 9;
  localparam real CUT_NS [CUTS] = '{-25.0, -15.0, -5.0, -3.0, -1.0, 0.2, 3.0, 7.0, 9.8};
  localparam int CUT_WORDS = 64;

  task automatic commit_cut(input real cut_ns, input logic [31:0] thresh, inout logic [31:0] in_force);
    logic [31:0] data;
    logic [31:0] expected;
    bit          err;
    bit          aborted;
    string       ended;

    apb_write(A_THRESH, thresh);
    wait_status(ST_READY | ST_CMD_BUSY, ST_READY, "ENGINE_READY without a command before the cut COMMIT");

    // The COMMIT's setup edge comes 25 ns after this falling edge.
    apb_through_reset = 1'b1;
    @(negedge pclk);
    fork
      begin
        repeat (2) @(negedge pclk);
        apb_xfer(1'b1, A_CTRL, CMD_COMMIT, data, err, aborted);
      end
      begin
        #(25.0 + cut_ns);
        presetn = 1'b0;
        #40.0;
        presetn = 1'b1;
      end
    join
    apb_through_reset = 1'b0;
    ended = aborted ? "with no answer" : (err ? "with pslverr" : "OKAY");

    // APB side out of reset by the third pclk edge after presetn rises
    repeat (3) @(posedge pclk);
    expect_read(A_THRESH, cfg_reset[2], "THRESH after presetn");
    wait_status(ST_READY | ST_CMD_BUSY, ST_READY, "ENGINE_READY without a command after presetn");

    smp_limit = smp_next + CUT_WORDS;
    wait_words(smp_limit);
    apb_read(A_CUR_THRESH, data);
    expected = (aborted || err) ? in_force : thresh;
    $display("reset_apb: presetn %.1f ns from the COMMIT's setup edge, the write ended %s, CUR_THRESH %h", cut_ns, ended,
             data);
    if (data !== expected) begin
      fail($sformatf("COMMIT of THRESH %h with presetn %.1f ns from its setup edge ended %s, but CUR_THRESH reads %h, not %h",
                     thresh, cut_ns, ended, data, expected));
    end
    in_force = data;
  endtask

  task automatic test_reset_apb();
    int          stop_word;
    logic [31:0] data;
    logic [31:0] in_force;
    bit          err;
    bit          aborted;

    load_case("random_t4");
    program_case(1'b0);
    arm_streams(LIGHT, LIGHT);
    start_record();
    stop_word = 300 + int'(next_random(main_random) % 200);
    wait_words(stop_word);

    // configuration written without a command changes nothing in the record
    apb_write(A_PERIOD, 32'h0005_5555);
    apb_write(A_THRESH, 32'h0011_2233);
    apb_write(A_WIN_LO, 32'h0000_0000);
    apb_write(A_BIN_SHIFT, 32'h0000_0007);
    apb_write(A_RECORD_LEN, 32'h0000_0005);

    // presetn during an engine-side read
    fork
      begin
        apb_xfer(1'b0, A_WORDS, 32'h0, data, err, aborted);
        if (!aborted) begin
          $display("reset_apb: the read in flight completed before presetn");
        end
      end
      begin
        @(negedge pclk);
        @(negedge pclk);
        apb_reset(4);
      end
    join
    apb_read_raw(A_PERIOD, data, err);
    if (err || data != cfg_reset[0]) begin
      fail($sformatf("PERIOD read in the first pclk cycle after presetn: %h, pslverr %0d", data, err));
    end
    shadow_reset_values();
    check_registers("registers after presetn");
    wait_status(ST_READY, ST_READY, "ENGINE_READY after presetn");
    $display("reset_apb: presetn at word %0d, record goes on", stop_word);
    end_record("random_t4 through presetn");
    readout("random_t4 through presetn");

    // COMMIT cut by presetn, in an unbounded record of the same words. The
    // new thresholds change the decisions, so the beats are not compared.
    apb_write(A_RECORD_LEN, 32'h0);
    arm_streams(FULL, FULL);
    beat_check = 1'b0;
    smp_poison = 1'b0;
    smp_limit = CUT_WORDS;
    start_record();
    wait_words(CUT_WORDS);
    apb_read(A_CUR_THRESH, in_force);
    if (in_force !== cfg_reset[2]) begin
      fail($sformatf("CUR_THRESH %h after START with THRESH at its reset value", in_force));
    end
    for (int k = 0; k < CUTS; k++) begin
      commit_cut(CUT_NS[k], 32'h00B0_7050 + 32'(k) * 32'h0001_0101, in_force);
    end
    command(CMD_DRAIN);
    wait_status(ST_IDLE | ST_RUNNING, ST_IDLE, "IDLE after the cut COMMITs");
    smp_run = 1'b0;
    smp_withdraw = 1'b1;
    forbid_ready = 1'b1;
  endtask

  // Command transfer with a reset placed offset clk cycles after the write
  // starts. kind 0 is rst_n, 1 presetn, 2 both.
  task automatic sweep_command(input int kind, input int offset, input logic [31:0] bits);
    logic [31:0] status;
    bit          err;
    apb_write(A_THRESH, 32'h0030_2010 + 32'(offset));
    forbid_ready = 1'b0;
    fork
      begin
        apb_write_raw(A_CTRL, bits, err);
      end
      begin
        repeat (offset) @(negedge clk);
        reset_kind(kind);
      end
    join
    wait_status(ST_READY | ST_CMD_BUSY | ST_CLEAR_BUSY, ST_READY, "ready after a reset in a command transfer");
    read_status(status);
    if (kind != 1 && (status & ST_IDLE) == 0) begin
      fail($sformatf("command %0d, rst_n at offset %0d: not IDLE after reset (STATUS %h)", bits, offset, status));
    end
    if ((status & ST_IDLE) == 0) begin
      command(CMD_DRAIN);
      wait_engine_ready();
    end
    forbid_ready = 1'b1;
    if (kind == 0) begin
      expect_read(A_THRESH, 32'h0030_2010 + 32'(offset), "THRESH after rst_n alone");
    end else begin
      expect_read(A_THRESH, cfg_reset[2], "THRESH after presetn");
    end
    command(CMD_COMMIT);
    wait_engine_ready();
    if (kind != 1) begin
      clear_expected();
    end
  endtask

  task automatic test_reset_both();
    int          stop_word;
    int          span;
    int          hot;
    int          other;
    logic [31:0] data;
    logic [31:0] status;
    bit          err;
    bit          aborted;
    realtime     begun;

    // both resets together at their minimum lengths, in traffic
    load_case("random_t4");
    program_case(1'b0);
    arm_streams(RANDOM, RANDOM);
    start_record();
    stop_word = 200 + int'(next_random(main_random) % 400);
    wait_words(stop_word);
    hot = largest_bin();
    @(negedge pclk);
    fork
      begin
        rst_n = 1'b0;
        repeat (64) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        presetn = 1'b0;
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
        apb_read_raw(A_STATUS, status, err);
        if (err || (status & ST_READY) != 0) begin
          fail($sformatf("STATUS in the first pclk cycle after presetn: %h, pslverr %0d", status, err));
        end
      end
    join
    after_engine_reset(hot, "both resets");
    shadow_reset_values();
    check_registers("registers after both resets");

    // length of a command transfer, then every offset over it
    smp_run = 1'b0;
    smp_poison = 1'b0;
    smp_withdraw = 1'b1;
    @(negedge pclk);
    begun = $realtime;
    apb_write(A_CTRL, CMD_COMMIT);
    wait_status(ST_CMD_BUSY, 32'h0, "CMD_BUSY clear");
    span = int'(($realtime - begun) / period_ns) + 12;
    $display("reset_both: command transfer within %0d clk cycles, sweeping it", span - 12);
    for (int offset = 0; offset <= span; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        sweep_command(kind, offset, CMD_START);
      end
      if (offset % 4 == 0) begin
        sweep_command(offset % 8 == 0 ? 0 : 1, offset, CMD_CLEAR);
      end
    end

    // a record and its histograms after the sweep
    smp_withdraw = 1'b0;
    wait_engine_ready();
    play_case("xtable", RANDOM, RANDOM, 1'b1);
    readout("xtable after the reset sweep");

    // presetn and then rst_n during a histogram read, over every offset
    make_hot_list();
    hot = largest_bin();
    other = hot_list[0] == hot ? hot_list[hot_count - 1] : hot_list[0];
    @(negedge pclk);
    begun = $realtime;
    apb_read(bin_addr(hot), data);
    span = int'(($realtime - begun) / period_ns) + 12;
    for (int offset = 0; offset <= span; offset++) begin
      @(negedge pclk);
      fork
        begin
          apb_xfer(1'b0, bin_addr(hot), 32'h0, data, err, aborted);
          if (!aborted && (err || data != exp_bin[hot])) begin
            fail($sformatf("read cut by presetn at offset %0d gave %0d, pslverr %0d", offset, data, err));
          end
        end
        begin
          repeat (offset) @(negedge clk);
          reset_kind(1);
        end
      join
      wait_status(ST_READY, ST_READY, "ENGINE_READY after presetn");
      expect_read(bin_addr(other), exp_bin[other], "histogram read after presetn");
      expect_read(bin_addr(hot), exp_bin[hot], "histogram read after presetn");
    end
    for (int offset = 0; offset <= span; offset++) begin
      @(negedge pclk);
      fork
        begin
          apb_xfer(1'b0, bin_addr(hot), 32'h0, data, err, aborted);
          if (!err && data != exp_bin[hot] && data != 0) begin
            fail($sformatf("read cut by rst_n at offset %0d gave %0d", offset, data));
          end
        end
        begin
          repeat (offset) @(negedge clk);
          reset_kind(0);
        end
      join
      clear_expected();
      wait_engine_ready();
      expect_read(bin_addr(hot), 32'h0, "histogram read after rst_n");
    end
    $display("reset_both: histogram reads cut by presetn and by rst_n at %0d offsets each", span + 1);
  endtask

  // Moves the window down by `shift` bins, so that every hit lands in the last
  // macro words, which a clear sweeping upwards reaches last. The expected
  // bins move with it, which is exact only for a case whose hits all lie in
  // bins that stay in the window.
  task automatic shift_window(input int shift);
    int          bits;
    logic [31:0] low;
    logic [31:0] high;
    bits = int'(cfg_shadow[8]);
    for (int k = 0; k < bin_count; k++) begin
      if (bin_mem[k] != 0 && k % BINS + shift >= BINS) begin
        abort($sformatf("case %s has hits in bin %0d, which a shift of %0d bins moves out of the window", case_name, k % BINS, shift));
      end
    end
    for (int k = 0; k < counter_count; k++) begin
      if (count_mem[k] != 0) begin
        abort($sformatf("case %s has hits outside the window, which a shifted window would bin", case_name));
      end
    end
    low = cfg_shadow[6] - (32'(shift) << bits);
    high = cfg_shadow[7] - (32'(shift) << bits);
    apb_write(A_WIN_LO, low & 32'h0000_FFFF);
    apb_write(A_WIN_HI, high & 32'h0000_FFFF);
    for (int k = bin_count - 1; k >= 0; k--) begin
      bin_mem[k] = (k % BINS >= shift) ? bin_mem[k - shift] : 32'h0;
    end
  endtask

  task automatic test_readout();
    int          half;
    logic [31:0] part_bin [ALL_BINS];
    logic [31:0] part_count [2 * BANKS];
    longint      part_total;
    logic [31:0] status;
    logic [31:0] data;
    bit          overlapped;

    load_case("alt03");
    program_case(1'b0);
    shift_window(120);
    make_hot_list();
    half = int'(meta[0]) / 2;
    for (int k = 0; k < bin_count; k++) begin
      limit_bin[k] = bin_mem[k];
      seen_bin[k] = 32'h0;
    end

    // first half with reads, then the core stops with words in flight
    arm_streams(FULL, FULL);
    smp_limit = half;
    start_record();
    reader_on = 1'b1;
    reader_reads = 0;
    fork
      background_reads();
      words_then_stop(half);
    join
    repeat (400) @(posedge clk);
    read_histograms();
    part_total = 0;
    for (int k = 0; k < bin_count; k++) begin
      part_bin[k] = got_bin[k];
      part_total = part_total + longint'(got_bin[k]);
      if (got_bin[k] > bin_mem[k]) begin
        fail($sformatf("bank %0d bin %0d holds %0d at mid-record, above its final %0d", k / BINS, k % BINS, got_bin[k], bin_mem[k]));
      end
    end
    for (int k = 0; k < counter_count; k++) begin
      part_count[k] = got_count[k];
      part_total = part_total + longint'(got_count[k]);
    end
    $display("readout: %0d reads in the first half, %0d hits binned at word %0d", reader_reads, part_total, half);

    // CLEAR, and the words resume while it runs
    command(CMD_CLEAR);
    smp_limit = MAX_WORDS;
    read_status(status);
    overlapped = (status & ST_CLEAR_BUSY) != 0;
    while ((status & ST_CLEAR_BUSY) != 0) begin
      read_status(status);
    end
    for (int k = 0; k < bin_count; k++) begin
      limit_bin[k] = bin_mem[k] - part_bin[k];
      seen_bin[k] = 32'h0;
    end
    apb_read(bin_addr(hot_list[0]), data);
    if (data > limit_bin[hot_list[0]]) begin
      fail($sformatf("first read after CLEAR gave %0d, above %0d", data, limit_bin[hot_list[0]]));
    end
    reader_on = 1'b1;
    reader_reads = 0;
    fork
      background_reads();
      words_then_stop(smp_total);
    join
    $display("readout: words resumed %s the clear, %0d reads in the second half", overlapped ? "during" : "after", reader_reads);
    end_record("alt03 with CLEAR");
    read_histograms();
    for (int k = 0; k < bin_count; k++) begin
      got_bin[k] = got_bin[k] + part_bin[k];
    end
    for (int k = 0; k < counter_count; k++) begin
      got_count[k] = got_count[k] + part_count[k];
    end
    check_histograms("alt03, before plus after CLEAR");
  endtask

  task automatic test_alt03();
    logic [31:0] stops;
    load_case("alt03");
    program_case(1'b0);
    make_hot_list();
    for (int k = 0; k < bin_count; k++) begin
      limit_bin[k] = bin_mem[k];
      seen_bin[k] = 32'h0;
    end
    arm_streams(FULL, FULL);
    start_record();
    reader_on = 1'b1;
    reader_reads = 0;
    fork
      background_reads();
      words_then_stop(smp_total);
    join
    end_record("alt03");
    apb_read(A_QSTALL, stops);
    $display("alt03: %0d histogram reads during the record, %0d queue stop cycles", reader_reads, stops);

    // START leaves the histograms alone, so nine alt12 records put 9216 hits
    // into bin 1 of bank 4, which sets bit 13 of a macro word's odd half
    for (int n = 0; n < 9; n++) begin
      play_case("alt12", FULL, FULL, 1'b0);
    end
    readout("alt03 and nine alt12 records");
  endtask

  // Flat record at level 0. Every sample is 0, so every instant decides 0, no
  // transition is made and the loop sees no error. With KA = 10, L0 steps down
  // by a 64th of itself a group, and once L0 is at 0, T0 is 64*L1 >> 7 while T1
  // and T2 keep their start values.
  function automatic void make_scan_case(input int words);
    logic [8:0] level_sum [3];
    for (int w = 0; w < words; w++) begin
      word_mem[w] = 128'h0;
      beat_mem[w] = {4'hF, 16'(w), 11'd768, 11'd512, 11'd256, 11'd0};
    end
    for (int k = 0; k < bin_count; k++) begin
      bin_mem[k] = 32'h0;
    end
    for (int k = 0; k < counter_count; k++) begin
      count_mem[k] = 32'h0;
    end
    level_sum[0] = {1'b0, cfg_reset[4][15:8]};
    level_sum[1] = {1'b0, cfg_reset[4][15:8]} + {1'b0, cfg_reset[4][23:16]};
    level_sum[2] = {1'b0, cfg_reset[4][23:16]} + {1'b0, cfg_reset[4][31:24]};
    cfg_mem[0] = 32'(A_LOOP);
    cfg_mem[1] = 32'h0001_0200;
    cfg_mem[2] = 32'(A_ADAPT);
    cfg_mem[3] = 32'h0000_0A01;
    cfg_mem[4] = 32'(A_RECORD_LEN);
    cfg_mem[5] = 32'(words);
    meta[0] = 32'(words);
    meta[1] = 32'(words);
    meta[2] = 32'd3;
    meta[3] = 32'h0;
    meta[4] = 32'h0;
    meta[5] = 32'h0;
    meta[6] = 32'hFFFF_FFFF;
    meta[7] = 32'hFFFF_FFFF;
    meta[8] = 32'h0004_0000;
    meta[9] = {8'h0, level_sum[2][8:1], level_sum[1][8:1], level_sum[0][8:1]};
    case_name = "scan capture";
  endfunction

  // The adapt case, then the flat record with a scan capture in its middle. In
  // capture (scan_mode 1, scan_en 0) every register runs on scan_clk, and
  // clk_div2 and clk_div4 follow every gclk edge. The grouping never reaches a
  // group end, so the level update repeats the step loaded before the capture
  // at every word, and the loop updates at every word from pair sums that stay
  // 0. L0 enters the capture near 1950 with a step of -31 and reaches 0 after
  // about 63 of the 94 or so advances, so CUR_THRESH comes out as expected only
  // if clk_div4 rises at two thirds of them or more.
  localparam int SCAN_LEAD_WORDS = 24;
  localparam int SCAN_CYCLES = 96;
  localparam int SCAN_WORDS = 144;
  localparam real SCAN_PERIOD_NS = 10.0;

  task automatic test_adapt();
    int first;
    play_case("adapt", FULL, FULL, 1'b0);
    readout("adapt");

    // lead words in func, so that a level step is loaded
    make_scan_case(SCAN_WORDS);
    program_case(1'b0);
    arm_streams(FULL, FULL);
    smp_limit = SCAN_LEAD_WORDS;
    start_record();
    wait_words(SCAN_LEAD_WORDS);

    // Enter and leave capture while clk, pclk and scan_clk are all low, so that
    // no root mux makes a runt edge. No APB access may run meanwhile, since
    // scan_clk clocks the APB side too.
    @(negedge pclk);
    @(negedge clk);
    #0.1;
    scan_mode = 1'b1;
    scan_capture = 1'b1;
    smp_limit = MAX_WORDS;
    first = smp_next;
    repeat (SCAN_CYCLES) begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
    @(negedge pclk);
    @(negedge clk);
    #0.1;
    scan_mode = 1'b0;
    scan_capture = 1'b0;
    $display("adapt: %0d words taken in %0d scan_clk cycles of capture", smp_next - first, SCAN_CYCLES);
    if (smp_next - first < SCAN_CYCLES - 4) begin
      fail($sformatf("only %0d words taken in %0d scan_clk cycles of capture", smp_next - first, SCAN_CYCLES));
    end
    end_record(case_name);
  endtask

  // Bound of the integral path at IDLE: PERIOD (floored at 4.0) +/- PERIOD/512,
  // within [4.0, 16.0). It is checked from the registers alone, apart from the
  // model's final period.
  task automatic check_period_bound(input string what);
    logic [19:0] start_period;
    logic [19:0] span;
    logic [20:0] lower;
    logic [20:0] upper;
    logic [31:0] period;
    start_period = cfg_shadow[0][19:0] < 20'h4_0000 ? 20'h4_0000 : cfg_shadow[0][19:0];
    span = start_period >> 9;
    lower = {1'b0, start_period} - {1'b0, span};
    upper = {1'b0, start_period} + {1'b0, span};
    if (lower < 21'h4_0000) begin
      lower = 21'h4_0000;
    end
    if (upper > 21'hF_FFFF) begin
      upper = 21'hF_FFFF;
    end
    apb_read(A_CUR_PERIOD, period);
    $display("%s: CUR_PERIOD %h at IDLE, bounds %h to %h around PERIOD %h", what, period, lower, upper, start_period);
    if (period < 32'(lower) || period > 32'(upper)) begin
      fail($sformatf("%s: CUR_PERIOD %h at IDLE lies outside %h to %h, PERIOD %h +/- PERIOD/512", what, period, lower,
                     upper, start_period));
    end
  endtask

  task automatic test_phase_step();
    int     pair;
    int     first;
    int     used;
    longint latency;
    play_case("offset_step", FULL, FULL, 1'b0);
    pair = int'(meta[6]);
    if (meta[6] == 32'hFFFF_FFFF || 2 * pair + 9 >= smp_total) begin
      abort("offset_step: meta.hex names no loop update moved by the step");
    end
    first = 2 * pair;
    used = 2 * pair + 9;
    // the port register of word 2m is loaded at its transfer, and word 2m+9
    // enters the core one edge after its own transfer
    latency = word_cycle[used] - word_cycle[first] + 1;
    $display("phase_step: step at word %0d moves pair %0d, words %0d and %0d taken at cycles %0d and %0d", meta[7], pair, first, used, word_cycle[first], word_cycle[used]);
    $display("FIGURE loop_latency_cycles %0d", latency);
    if (latency > 10) begin
      fail($sformatf("loop latency %0d clk cycles, above 10", latency));
    end
    check_period_bound("offset_step");
    readout("offset_step");

    // acquisition at PERIOD, and a relock after a step of 0.37 UI
    play_case("pull_in", FULL, FULL, 1'b0);
    check_period_bound("pull_in");
    play_case("relock", FULL, FULL, 1'b0);
    $display("phase_step: relock steps at word %0d and moves pair %0d first", meta[7], meta[6]);
    check_period_bound("relock");
    readout("offset_step, pull_in and relock");
    test_tracking();
  endtask

  // Decision at every instant that the beats report from the lock word on,
  // formed from the samples as the specification defines it, against the symbol
  // that the waveform holds there (symbols.hex of the case). With a step, wrong
  // instants after it set the relock word, which the case bounds.
  localparam int TRUTH_HEADER = 6;
  localparam logic [31:0] TRUTH_NONE = 32'hFFFF_FFFF;

  logic [31:0] truth_mem [MAX_WORDS * 5];

  function automatic int sample_at(input int word, input int index);
    logic [127:0] data;
    if (index < 0) begin
      data = word_mem[word - 1];
      return int'(data[8 * (index + 16) +: 8]);
    end
    data = word_mem[word];
    return int'(data[8 * index +: 8]);
  endfunction

  // Fewer than three quarters of the UIs of a span of words
  function automatic bit too_few(input int checked, input int span, input longint ui);
    return longint'(checked) * 4 * ui < longint'(span) * 3 * 16 * 65536;
  endfunction

  task automatic check_decisions(input string name);
    logic [31:0] thresh;
    longint      centre;
    longint      ui;
    longint      step;
    longint      time16;
    bit          stepped;
    int          words;
    int          symbols;
    int          lock;
    int          step_word;
    int          limit;
    int          relock;
    int          word;
    int          p6;
    int          index;
    int          fraction;
    int          y;
    int          decision;
    int          symbol;
    int          checked;
    int          wrong;
    int          checked_after;
    int          wrong_after;
    int          late;

    need_file({"tests/cases/", name, "/symbols.hex"});
    for (int i = 0; i < MAX_WORDS * 5; i++) begin
      truth_mem[i] = TRUTH_NONE;
    end
    $readmemh({"tests/cases/", name, "/symbols.hex"}, truth_mem);
    words = int'(meta[0]);
    stepped = truth_mem[3] != TRUTH_NONE;
    if (truth_mem[0] == TRUTH_NONE || truth_mem[2] == TRUTH_NONE || truth_mem[2] == 0
        || (stepped && (truth_mem[3] >= meta[0] || truth_mem[5] == TRUTH_NONE))) begin
      abort({"case ", name, ": symbols.hex is incomplete"});
    end

    // A header of another length shifts the end of the symbols by a few entries
    symbols = int'(longint'(words) * 16 * 65536 / longint'(truth_mem[2])) + 8;
    if (TRUTH_HEADER + symbols + 1 >= MAX_WORDS * 5 || truth_mem[TRUTH_HEADER] > 3
        || truth_mem[TRUTH_HEADER + symbols - 2] > 3 || truth_mem[TRUTH_HEADER + symbols + 1] != TRUTH_NONE) begin
      abort($sformatf("case %s: symbols.hex does not hold %0d symbols after its %0d header fields", name, symbols,
                      TRUTH_HEADER));
    end
    lock = int'(truth_mem[0]);
    centre = longint'($signed(truth_mem[1]));
    ui = longint'(truth_mem[2]);
    step_word = stepped ? int'(truth_mem[3]) : words;
    step = longint'($signed(truth_mem[4]));
    limit = int'(truth_mem[5]);
    relock = step_word;
    thresh = cfg_reset[2];
    checked = 0;
    wrong = 0;
    checked_after = 0;
    wrong_after = 0;
    late = 0;

    for (int b = 0; b < beat_next && b < MAX_WORDS; b++) begin
      word = int'(beat_seen[b][59:44]);
      if (word < lock) begin
        continue;
      end
      for (int k = 0; k < 4; k++) begin
        if (!beat_seen[b][60 + k]) begin
          continue;
        end

        // decision from the samples
        p6 = int'($signed(beat_seen[b][11 * k +: 11]));
        index = p6 >>> 6;
        fraction = p6 & 63;
        y = 64 * sample_at(word, index) + fraction * (sample_at(word, index + 1) - sample_at(word, index));
        decision = 0;
        for (int j = 0; j < 3; j++) begin
          if (y >= 64 * int'(thresh[8 * j +: 8])) begin
            decision = decision + 1;
          end
        end

        // symbol of the waveform, moved by the step from the step word on
        time16 = longint'(word) * 16 * 65536 + longint'(p6) * 1024;
        if (word >= step_word) begin
          time16 = time16 - step;
        end
        index = int'((time16 - centre + ui / 2) / ui);
        if (time16 - centre + ui / 2 < 0 || TRUTH_HEADER + index >= MAX_WORDS * 5
            || truth_mem[TRUTH_HEADER + index] > 3) begin
          abort($sformatf("%s: instant at word %0d slot %0d lies outside symbols.hex", name, word, k));
        end
        symbol = int'(truth_mem[TRUTH_HEADER + index]);

        // before the step every instant counts, after it only those beyond the limit
        if (word < step_word) begin
          checked = checked + 1;
          if (decision != symbol) begin
            wrong = wrong + 1;
            if (wrong <= 5) begin
              fail($sformatf("%s: word %0d slot %0d at %0.3f samples decides %0d where the waveform holds %0d",
                             name, word, k, real'(p6) / 64.0, decision, symbol));
            end
          end
        end else begin
          checked_after = checked_after + 1;
          if (decision != symbol) begin
            wrong_after = wrong_after + 1;
            relock = word + 1;
            if (word - step_word >= limit) begin
              late = late + 1;
              if (late <= 5) begin
                fail($sformatf("%s: word %0d slot %0d, %0d words after the step, decides %0d where the waveform holds %0d",
                               name, word, k, word - step_word, decision, symbol));
              end
            end
          end
        end
      end
    end

    $display("%s: %0d instants from word %0d to %0d, %0d decided wrong", name, checked, lock, step_word - 1, wrong);
    if (too_few(checked, step_word - lock, ui)) begin
      fail($sformatf("%s: only %0d instants checked from word %0d to %0d", name, checked, lock, step_word - 1));
    end
    if (!stepped) begin
      return;
    end

    $display("%s: step at word %0d, relock at word %0d, %0d words after the step (limit %0d), %0d of %0d instants from the step on decided wrong",
             name, step_word, relock, relock - step_word, limit, wrong_after, checked_after);
    if (too_few(checked_after, words - step_word, ui)) begin
      fail($sformatf("%s: only %0d instants checked from the step at word %0d", name, checked_after, step_word));
    end
    if (relock - step_word > limit) begin
      fail($sformatf("%s: relock %0d words after the step at word %0d, above the limit of %0d", name,
                     relock - step_word, step_word, limit));
    end
  endtask

  task automatic test_tracking();
    play_case("short_ramps", FULL, FULL, 1'b0);
    check_period_bound("short_ramps");
    check_decisions("short_ramps");

    // relock after a step of 0.248 UI at 8 samples a UI
    play_case("step_relock", FULL, FULL, 1'b0);
    check_period_bound("step_relock");
    check_decisions("step_relock");
    readout("short_ramps and step_relock");
  endtask

  task automatic test_misc();
    play_case("t16", FULL, FULL, 1'b0);
    play_case("xtable", LIGHT, LIGHT, 1'b1);
    play_case("no_trans", FULL, FULL, 1'b0);
    play_case("split_window", LIGHT, LIGHT, 1'b0);
    play_case("late_cross", FULL, FULL, 1'b1);
    readout("t16, xtable, no_trans, split_window and late_cross");
  endtask

  // Check after a COMMIT that moved the window below every TIE. No bin or
  // BELOW counter holds more than the model's count for the old window, every
  // hit missing there is counted ABOVE, and the moved hits cover those counted
  // after the commit except the ones of words that may have seen the old window.
  function automatic void check_moved(input string what, input longint later);
    longint moved;
    longint above;
    longint model_above;
    int     bad;
    moved = 0;
    above = 0;
    model_above = 0;
    bad = 0;
    for (int k = 0; k < bin_count; k++) begin
      if (got_bin[k] > exp_bin[k]) begin
        bad++;
        if (bad <= 4) begin
          fail($sformatf("%s: bank %0d bin %0d holds %0d, above the %0d of the old window", what, k / BINS, k % BINS, got_bin[k], exp_bin[k]));
        end
      end else begin
        moved = moved + longint'(exp_bin[k] - got_bin[k]);
      end
    end
    for (int b = 0; b < bank_count; b++) begin
      if (got_count[2 * b] > exp_count[2 * b]) begin
        fail($sformatf("%s: bank %0d BELOW holds %0d, above the %0d of the old window", what, b, got_count[2 * b], exp_count[2 * b]));
      end else begin
        moved = moved + longint'(exp_count[2 * b] - got_count[2 * b]);
      end
      above = above + longint'(got_count[2 * b + 1]);
      model_above = model_above + longint'(exp_count[2 * b + 1]);
    end
    if (above != model_above + moved) begin
      fail($sformatf("%s: ABOVE counts %0d hits, but %0d left the bins and %0d were above the old window", what, above, moved, model_above));
    end
    if (moved > later || moved < later - 4 * MIXED_WORDS - model_above) begin
      fail($sformatf("%s: %0d hits moved above the window, %0d were counted after the commit", what, moved, later));
    end
    $display("%s: %0d of the %0d hits counted after the commit moved above the window", what, moved, later);
  endfunction

  task automatic test_commit();
    logic [31:0] status;
    logic [31:0] data;
    bit          err;

    // register file
    for (int i = 0; i < config_count; i++) begin
      apb_write(cfg_addr[i], 32'hFFFF_FFFF);
      expect_read(cfg_addr[i], cfg_bits[i], "all-ones write");
      apb_write(cfg_addr[i], 32'h0);
      expect_read(cfg_addr[i], 32'h0, "zero write");
      apb_write(cfg_addr[i], cfg_reset[i]);
    end
    expect_error(1'b0, 16'h000C, "read of an unmapped address");
    expect_error(1'b0, 16'h0038, "read of an unmapped address");
    expect_error(1'b0, 16'h7000, "read past the last bank");
    expect_error(1'b0, 16'h0160, "read past the last counter");
    expect_error(1'b0, A_CTRL, "read of CTRL");
    expect_error(1'b1, A_ID, "write to ID");
    expect_error(1'b1, A_STATUS, "write to STATUS");
    expect_error(1'b1, A_WORDS, "write to WORDS");
    expect_error(1'b1, A_BINS, "write to a bin");
    check_registers("registers after refused accesses");

    // START floors PERIOD, START while running is refused, DRAIN ends an empty record
    apb_write(A_PERIOD, 32'h0003_F000);
    expect_read(A_PERIOD, 32'h0003_F000, "PERIOD below 4.0");
    forbid_ready = 1'b0;
    command(CMD_START);
    read_status(status);
    if ((status & ST_IDLE) != 0) begin
      fail("STATUS shows IDLE after START");
    end
    expect_read(A_CUR_PERIOD, 32'h0004_0000, "CUR_PERIOD after START with PERIOD below 4.0");
    expect_read(A_CUR_THRESH, cfg_reset[2], "CUR_THRESH after START");
    apb_write_raw(A_CTRL, CMD_START, err);
    if (!err) begin
      fail("START while running did not end with pslverr");
    end
    command(CMD_DRAIN);
    wait_engine_ready();
    forbid_ready = 1'b1;
    expect_read(A_WORDS, 32'h0, "WORDS of an empty record");
    expect_read(A_HITS, 32'h0, "HITS of an empty record");
    command(CMD_DRAIN);
    wait_engine_ready();

    // an idle COMMIT completes and leaves PERIOD for the next START
    apb_write(A_PERIOD, 32'h0005_0000);
    apb_write(A_THRESH, 32'h00B0_7050);
    command(CMD_COMMIT);
    wait_engine_ready();
    expect_read(A_CUR_PERIOD, 32'h0004_0000, "CUR_PERIOD after an idle COMMIT");
    forbid_ready = 1'b0;
    command(CMD_START);
    expect_read(A_CUR_PERIOD, 32'h0005_0000, "CUR_PERIOD after START");
    expect_read(A_CUR_THRESH, 32'h00B0_7050, "CUR_THRESH after START");
    command(CMD_DRAIN);
    wait_engine_ready();
    forbid_ready = 1'b1;

    // CTRL writes of two bits and of 0
    apb_write_raw(A_CTRL, CMD_START | CMD_COMMIT, err);
    if (!err) begin
      fail("a CTRL write with two bits set did not end with pslverr");
    end
    apb_write(A_CTRL, 32'h0);
    wait_engine_ready();

    // a command write while CMD_BUSY is refused and does nothing
    apb_write(A_CTRL, CMD_COMMIT);
    apb_write_raw(A_CTRL, CMD_START, err);
    if (!err) begin
      fail("START written right after COMMIT, while CMD_BUSY, did not end with pslverr");
    end
    wait_engine_ready();
    read_status(status);
    if ((status & (ST_IDLE | ST_RUNNING)) != ST_IDLE) begin
      fail($sformatf("the refused START changed STATUS to %h", status));
    end
    repeat (64) @(posedge clk);

    // the same record twice without a reset, with stray writes in the first
    load_case("adapt");
    program_case(1'b0);
    arm_streams(FULL, FULL);
    start_record();
    apb_write_raw(A_CTRL, CMD_START, err);
    if (!err) begin
      fail("START during a record did not end with pslverr");
    end
    apb_write(A_PERIOD, 32'h0005_5555);
    apb_write(A_LOOP, 32'h0001_0101);
    apb_write(A_THRESH, 32'h0011_2233);
    apb_write(A_ADAPT, 32'h0000_0F00);
    apb_write(A_LEVELS, 32'h0102_0304);
    apb_write(A_XTABLE, 32'h00FF_FFFF);
    apb_write(A_WIN_LO, 32'h0000_0000);
    apb_write(A_WIN_HI, 32'h0000_0001);
    apb_write(A_BIN_SHIFT, 32'h0000_0007);
    apb_write(A_RECORD_LEN, 32'h0000_0005);
    end_record("adapt, first record");
    program_case(1'b0);
    arm_streams(FULL, FULL);
    start_record();
    end_record("adapt, second record");
    readout("adapt twice");

    // COMMIT in a record, with the words held back while it is written. Its
    // window lies below every TIE and the other fields are those of START, so
    // the beats and counters stay exact.
    command(CMD_CLEAR);
    wait_engine_ready();
    clear_expected();
    load_case("random_t4");
    program_case(1'b0);
    arm_streams(FULL, FULL);
    smp_limit = COMMIT_WORD;
    start_record();
    wait_words(COMMIT_WORD);
    repeat (100) @(posedge clk);
    apb_read(A_HITS, data);
    apb_write(A_WIN_LO, 32'h0000_F000);
    apb_write(A_WIN_HI, 32'h0000_F000);
    command(CMD_COMMIT);
    smp_limit = MAX_WORDS;
    end_record($sformatf("random_t4 with a COMMIT at word %0d", COMMIT_WORD));
    read_histograms();
    check_moved("COMMIT in a record", longint'(meta[3]) - longint'(data));
  endtask

  // Watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 1000;
    end
    #(longint'(limit_us) * 1000);
    abort("watchdog: the run did not finish");
  end

  // Sequence
  initial begin
    errors = 0;
    cycle = 0;
    streams_on = 1'b0;
    smp_total = 0;
    smp_next = 0;
    smp_limit = MAX_WORDS;
    smp_run = 1'b0;
    smp_poison = 1'b0;
    smp_withdraw = 1'b0;
    smp_on_poison = 1'b0;
    smp_mode = FULL;
    smp_burst = 0;
    smp_kind = 0;
    ready_seen = 1'b0;
    forbid_ready = 1'b0;
    last_word_cycle = 0;
    reset_age = 0;
    beat_total = 0;
    beat_next = 0;
    beat_check = 1'b0;
    forbid_edg = 1'b0;
    edg_mode = FULL;
    edg_burst = 0;
    edg_kind = 0;
    edg_valid_seen = 1'b0;
    edg_data_seen = 64'h0;
    edg_quiet = 0;
    reader_on = 1'b0;
    reader_reads = 0;
    hot_count = 0;
    auto_end = 1'b0;
    exp_hits = 0;
    smp_valid = 1'b0;
    smp_data = 128'h0;
    edg_ready = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_capture = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    rst_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 16'h0;
    pwdata = 32'h0;
    config_count = CONFIG_REGS;
    counter_count = 2 * BANKS;
    bank_count = BANKS;
    bin_count = ALL_BINS;
    meta_count = 10;
    init_register_table();
    $timeformat(-9, 0, " ns", 0);

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    smp_random = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0003);
    edg_random = 32'h7F4A_7C15 ^ (32'(seed) * 32'h0100_0001);
    main_random = 32'h2545_F491 ^ (32'(seed) * 32'h0010_0101);
    $display("vistula_cdr_tb: test %s, seed %0d, clk period %.5f ns", test, seed, period_ns);

    power_on();
    case (test)
      "workload": test_workload();
      "stalls": test_stalls();
      "reset_engine": test_reset_engine();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "readout": test_readout();
      "alt03": test_alt03();
      "adapt": test_adapt();
      "phase_step": test_phase_step();
      "tracking": test_tracking();
      "t4_cross": begin
        play_case("t4_cross", FULL, FULL, 1'b0);
        readout("t4_cross");
      end
      "misc": test_misc();
      "commit": test_commit();
      default: abort({"unknown test ", test});
    endcase

    if (errors != 0) begin
      $display("BENCH FAIL %0d errors in test %s", errors, test);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
