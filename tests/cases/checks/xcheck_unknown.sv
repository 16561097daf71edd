// A top whose pready is never driven, so it stays unknown

module vistula_cdr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  output logic         smp_ready,
  output logic [63:0]  edg_data,
  output logic         edg_valid,
  input  logic         edg_ready,
  input  logic [15:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr
);

  assign scan_out = '0;
  assign smp_ready = 1'b0;
  assign edg_data = '0;
  assign edg_valid = 1'b0;
  assign prdata = '0;
  assign pslverr = 1'b0;

endmodule
