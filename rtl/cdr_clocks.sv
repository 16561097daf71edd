// Clock roots, core clock gate and the divider
//
// Each root passes a mux that selects scan_clk in shift. The core's gated clock
// gclk steps once per advance, and the divider counts those steps, so
// clk_div2 and clk_div4 are phase bits 0 and 1 of a two-bit counter on gclk.
// In shift the divided-clock muxes take gclk through a delay equal to the
// divider stage, which keeps the four trees balanced there as well.

module cdr_clocks (
  input  logic clk,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic core_enable,
  input  logic divider_rst_n,
  output logic clk_root,
  output logic pclk_root,
  output logic gclk,
  output logic clk_div2,
  output logic clk_div4
);

  // Root muxes
  cdr_clock_mux u_clk_mux (
    .clk0   (clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (clk_root)
  );

  cdr_clock_mux u_pclk_mux (
    .clk0   (pclk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (pclk_root)
  );

  // Core clock gate
  cdr_clock_gate u_core_gate (
    .clk         (clk_root),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Divider
  logic [1:0] phase;

  always_ff @(posedge gclk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Divided-clock muxes
  logic div2_scan_clk;
  logic div4_scan_clk;

  cdr_clock_delay u_div2_delay (
    .clk_in  (gclk),
    .clk_out (div2_scan_clk)
  );

  cdr_clock_delay u_div4_delay (
    .clk_in  (gclk),
    .clk_out (div4_scan_clk)
  );

  cdr_clock_mux u_div2_mux (
    .clk0   (phase[0]),
    .clk1   (div2_scan_clk),
    .select (scan_mode),
    .clk    (clk_div2)
  );

  cdr_clock_mux u_div4_mux (
    .clk0   (phase[1]),
    .clk1   (div4_scan_clk),
    .select (scan_mode),
    .clk    (clk_div4)
  );

endmodule
