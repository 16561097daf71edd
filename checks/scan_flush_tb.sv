// Scan shift through every chain of a netlist

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 200;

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

  always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

  int          length [CHAINS];
  bit          inverts [CHAINS];
  int          cycles;
  bit          pattern [CHAINS][$];
  int          errors [CHAINS];
  int          compared [CHAINS];
  int unsigned state;

  // Chain lengths and inversions come from the trace of the netlist.
  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("SCAN FLUSH FAIL: +chains=%0d is missing or wrong", CHAINS);
      $finish;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inverts=%%d", chain), invert) || length[chain] < 1) begin
        $error("SCAN FLUSH FAIL: no length or inversion for chain %0d", chain);
        $finish;
      end
      inverts[chain] = invert[0];
      if (length[chain] > cycles) cycles = length[chain];
    end
    cycles += EXTRA_CYCLES;
    if (!$value$plusargs("seed=%d", state)) state = 1;
  end

  function automatic bit next_bit();
    state = state * 1103515245 + 12345;
    return state[16];
  endfunction

  // Shift: new bits go in at the falling edge, and the outputs are read just
  // before the next rising edge, after every flop has settled.
  initial begin
    #(SCAN_PERIOD_NS / 4);
    @(negedge scan_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = next_bit();
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      @(posedge scan_clk);
      #(SCAN_PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int shifted = cycle + 1 - length[chain];
        if (shifted >= 0) begin
          automatic logic expected = pattern[chain][shifted] ^ inverts[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b", chain, cycle + 1,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      @(negedge scan_clk);
    end

    begin
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d: %5d flops, %s, %5d bits compared, %0d wrong", chain, length[chain],
                 inverts[chain] ? "inverting    " : "not inverting", compared[chain], errors[chain]);
        if (errors[chain] != 0 || compared[chain] < EXTRA_CYCLES) failed++;
      end
      if (failed != 0) begin
        $error("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("SCAN FLUSH PASS");
      end
    end
    $finish;
  end

endmodule
