// Ports of a hand-made abstract of vistula_cdr, for the abstract check tests
module vistula_cdr (clk,
    edg_data,
    edg_ready,
    edg_valid,
    paddr,
    pclk,
    penable,
    prdata,
    pready,
    presetn,
    psel,
    pslverr,
    pwdata,
    pwrite,
    rst_n,
    scan_clk,
    scan_en,
    scan_in,
    scan_mode,
    scan_out,
    smp_data,
    smp_ready,
    smp_valid);
 input clk;
 output [1:0] edg_data;
 input edg_ready;
 output edg_valid;
 input [0:0] paddr;
 input pclk;
 input penable;
 output [0:0] prdata;
 output pready;
 input presetn;
 input psel;
 output pslverr;
 input [0:0] pwdata;
 input pwrite;
 input rst_n;
 input scan_clk;
 input scan_en;
 input [0:0] scan_in;
 input scan_mode;
 output [0:0] scan_out;
 input [1:0] smp_data;
 output smp_ready;
 input smp_valid;
endmodule
