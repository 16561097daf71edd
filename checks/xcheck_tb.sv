// Four-state reset run: no control output may be unknown once the resets have acted

`timescale 1ns/1ps

module xcheck_tb;

  // clk period, 0.88889 ns unless +period_ns= gives the speed grade's
  real clk_period_ns = 0.88889;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int RST_CYCLES = 64;
  localparam int PRESET_CYCLES = 4;
  localparam int READY_POLLS = 100;
  localparam int STREAM_CYCLES = 400;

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
  logic         edg_ready = 1'b0;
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
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  // Watch
  // Each output is sampled half a period after the edge of its own clock,
  // from the point where both resets have been held for their minimum length.
  bit          watching = 1'b0;
  int          unknown [string];
  int          samples;
  int          words;
  int          beats;
  int unsigned state = 1;

  task automatic sample(input string name, input logic value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        $display("%t: %s is %b", $realtime, name, value);
        unknown[name] = 0;
      end
      unknown[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      sample("smp_ready", smp_ready);
      sample("edg_valid", edg_valid);
      samples++;
    end
  end

  always @(posedge clk) begin
    if (watching) begin
      words += smp_valid && smp_ready;
      beats += edg_valid && edg_ready;
    end
  end

  always @(negedge pclk) begin
    if (watching) begin
      sample("pready", pready);
      sample("pslverr", pslverr);
    end
  end

  function automatic logic [31:0] next_word();
    state = state * 1103515245 + 12345;
    return state;
  endfunction

  // Verdict, also when the run stops early
  task automatic finish_run(input string stopped);
    bit passed = 1'b1;
    watching = 1'b0;
    foreach (unknown[name]) $display("%s unknown in %0d samples", name, unknown[name]);
    if (unknown.num() != 0) begin
      $error("XCHECK FAIL: %0d control outputs were unknown after reset", unknown.num());
      passed = 1'b0;
    end
    if (stopped != "") begin
      $error("XCHECK FAIL: %s", stopped);
      passed = 1'b0;
    end else if (words == 0 || beats == 0) begin
      $error("XCHECK FAIL: the record moved %0d words and %0d beats", words, beats);
      passed = 1'b0;
    end
    if (passed) begin
      $display("%0d clk samples, %0d words, %0d beats: smp_ready, edg_valid, pready and pslverr always known",
               samples, words, beats);
      $display("XCHECK PASS");
    end
    $finish;
  endtask

  // APB
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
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
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    if (waits >= 16) finish_run($sformatf("an access to 0x%04h got no pready", address));
  endtask

  initial begin
    logic [31:0] status;
    logic        error;
    int          polls;

    fork
      repeat (RST_CYCLES) @(posedge clk);
      repeat (PRESET_CYCLES) @(posedge pclk);
    join
    watching = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Engine ready after the self-clear
    polls = 0;
    do begin
      apb_access(1'b0, 16'h0008, 32'h0, status, error);
      polls++;
    end while (status[0] !== 1'b1 && polls < READY_POLLS);
    if (status[0] !== 1'b1) finish_run($sformatf("ENGINE_READY did not rise after %0d polls", polls));

    // A short record with backpressure on the edge stream
    apb_access(1'b1, 16'h0004, 32'h1, status, error);
    fork
      begin
        repeat (STREAM_CYCLES) begin
          @(posedge clk);
          if (smp_valid && smp_ready) begin
            for (int word = 0; word < 4; word++) smp_data[32 * word +: 32] <= next_word();
          end
          smp_valid <= 1'b1;
          edg_ready <= next_word() % 4 != 0;
        end
        smp_valid <= 1'b0;
        edg_ready <= 1'b1;
      end
      begin
        repeat (8) apb_access(1'b0, 16'h0040, 32'h0, status, error);
      end
    join
    apb_access(1'b1, 16'h0004, 32'h2, status, error);
    repeat (200) @(posedge clk);
    apb_access(1'b0, 16'h0008, 32'h0, status, error);

    finish_run("");
  end

endmodule
