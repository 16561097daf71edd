// A synchronizer without an asynchronous clear: its stages are preset by
// scan_mode only, which the functional constants hold at 0, so nothing in the
// netlist asserts asynchronously unless rst_n is named as a reset port.
module resets (clk,
    rst_n,
    scan_mode,
    rst_sync_n);
 input clk;
 input rst_n;
 input scan_mode;
 output rst_sync_n;

 wire tie_high;
 wire mode_n;
 wire stage_0_qn;
 wire stage_0;
 wire stage_1_qn;
 wire stage_1;

 TIEHIx1_ASAP7_75t_R tie (.H(tie_high));
 INVx1_ASAP7_75t_R mode_inverter (.A(scan_mode),
    .Y(mode_n));
 DFFASRHQNx1_ASAP7_75t_R \u_resets.u_apb_clk_sync.stage[0]$_DFF_PP1_  (.CLK(clk),
    .D(rst_n),
    .QN(stage_0_qn),
    .RESETN(tie_high),
    .SETN(mode_n));
 INVx1_ASAP7_75t_R stage_inverter (.A(stage_0_qn),
    .Y(stage_0));
 DFFASRHQNx1_ASAP7_75t_R \u_resets.u_apb_clk_sync.stage[1]$_DFF_PP1_  (.CLK(clk),
    .D(stage_0),
    .QN(stage_1_qn),
    .RESETN(tie_high),
    .SETN(mode_n));
 INVx1_ASAP7_75t_R release_inverter (.A(stage_1_qn),
    .Y(stage_1));
 OR2x2_ASAP7_75t_R mode_or (.A(stage_1),
    .B(scan_mode),
    .Y(rst_sync_n));
endmodule
