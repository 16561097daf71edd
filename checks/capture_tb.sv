// Scan capture of a netlist: load, one capture pulse, unload, for each pattern of a load file

`timescale 1ns/1ps

module capture_tb;

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int MAX_PATTERNS = 64;
  localparam int MAX_SHIFTS = 4096;
  localparam int INPUT_BITS = 184;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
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

  logic [15:0]           loads [MAX_PATTERNS * MAX_SHIFTS];
  logic [INPUT_BITS-1:0] inputs [MAX_PATTERNS];
  int                    length [CHAINS];
  int                    patterns;
  int                    shifts;
  string                 unload [CHAINS];
  int                    dump;

  task automatic stop(input string reason);
    $error("CAPTURE SIM FAIL: %s", reason);
    $finish;
  endtask

  // Chain lengths come from the trace of the netlist, the bits from the load file.
  initial begin
    string loads_file;
    string inputs_file;
    string dump_file;
    int    chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) stop("+chains is missing or wrong");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) || length[chain] < 1) begin
        stop($sformatf("no length for chain %0d", chain));
      end
    end
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1 || patterns > MAX_PATTERNS) begin
      stop("+patterns is missing or out of range");
    end
    if (!$value$plusargs("shifts=%d", shifts) || shifts < 1 || shifts > MAX_SHIFTS) begin
      stop("+shifts is missing or out of range");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > shifts) stop($sformatf("chain %0d is longer than %0d shifts", chain, shifts));
    end
    if (!$value$plusargs("loads=%s", loads_file) || !$value$plusargs("inputs=%s", inputs_file) ||
        !$value$plusargs("dump=%s", dump_file)) begin
      stop("+loads, +inputs or +dump is missing");
    end
    $readmemh(loads_file, loads, 0, patterns * shifts - 1);
    $readmemh(inputs_file, inputs, 0, patterns - 1);
    if ($isunknown(loads[patterns * shifts - 1]) || $isunknown(inputs[patterns - 1])) begin
      stop("the load or input file is short");
    end
    dump = $fopen(dump_file, "w");
    if (dump == 0) stop($sformatf("cannot write %s", dump_file));
  end

  always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

  function automatic string bit_char(input logic value);
    if (value === 1'b0) return "0";
    if (value === 1'b1) return "1";
    return "x";
  endfunction

  // 181 input bits, read as 46 hex digits
  task automatic apply_inputs(input logic [INPUT_BITS-1:0] word);
    {smp_data, pwdata, paddr, smp_valid, edg_ready, psel, penable, pwrite} = word[180:0];
  endtask

  // The run starts in scan mode from an unknown state, with no functional
  // reset. The divider flops stay unknown throughout and the reset
  // synchronizers until their second scan_clk edge, so any path by which
  // they reach a chain shows as an unknown outside the list.
  initial begin
    // Shift: scan_in changes and scan_out is read at the falling edge. Each
    // pattern's load shifts the previous pattern's capture out.
    @(negedge scan_clk);
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      if (pattern < patterns) apply_inputs(inputs[pattern]);
      for (int chain = 0; chain < CHAINS; chain++) unload[chain] = "";
      for (int cycle = 0; cycle < shifts; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle < length[chain]) unload[chain] = {unload[chain], bit_char(scan_out[chain])};
        end
        scan_in = pattern < patterns ? loads[pattern * shifts + cycle] : '0;
        @(negedge scan_clk);
      end
      if (pattern > 0) begin
        $fwrite(dump, "pattern %0d\n", pattern - 1);
        for (int chain = 0; chain < CHAINS; chain++) $fwrite(dump, "chain %0d %s\n", chain, unload[chain]);
      end

      // Capture: scan_en falls with scan_clk low, one rising edge, then it rises again.
      if (pattern < patterns) begin
        scan_en = 1'b0;
        @(negedge scan_clk);
        scan_en = 1'b1;
      end
    end
    $fwrite(dump, "end %0d patterns\n", patterns);
    $fclose(dump);
    $display("capture dump written: %0d patterns, %0d shifts each", patterns, shifts);
    $finish;
  end

endmodule
