// capture_resets.v with the synchronizer's release and scan_mode merged into
// one AO32 beside a repair buffer: with scan_mode at 1 it gives the read data
// whatever the synchronizer holds, which only the buffer's input shows.
module capture (clk,
    rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire si_0;
 wire rmw_valid_qn;
 wire rmw_forward_qn;
 wire read_stage_qn;
 wire read_stage_inverted;
 wire read_source_0_qn;
 wire read_source_1_qn;
 wire read_cleared_qn;
 wire read_forward_qn;
 wire clearing_qn;
 wire forward_data_qn;
 wire rd_data_qn;
 wire rdata_0;
 wire rdata_1;
 wire forward_next;
 wire read_value;
 wire rd_next;
 wire tie_high;
 wire stage_0_qn;
 wire stage_0;
 wire stage_1_qn;
 wire rd_data_copy;
 wire rmw_next;
 wire mode_n;
 wire phase_qn;
 wire phase;
 wire divided_clk;

 fakeregfile_128x64 \g_bank[0].u_bank.u_ram.u_macro  (.rclk(clk),
    .wclk(clk),
    .rdata_out({rdata_1, rdata_0}),
    .wdata_in({forward_next}));
 AND2x2_ASAP7_75t_R forward_and (.A(rdata_0),
    .B(rmw_valid_qn),
    .Y(forward_next));
 AND2x2_ASAP7_75t_R read_and (.A(rdata_1),
    .B(read_stage_qn),
    .Y(read_value));
 INVx1_ASAP7_75t_R read_inverter (.A(read_value),
    .Y(rd_next));

 TIEHIx1_ASAP7_75t_R tie (.H(tie_high));
 DFFASRHQNx1_ASAP7_75t_R \u_resets.u_engine_sync.stage[0]$_DFF_PP0_  (.CLK(clk),
    .D(tie_high),
    .QN(stage_0_qn),
    .RESETN(rst_n),
    .SETN(tie_high));
 INVx1_ASAP7_75t_R stage_inverter (.A(stage_0_qn),
    .Y(stage_0));
 DFFASRHQNx1_ASAP7_75t_R \u_resets.u_engine_sync.stage[1]$_DFF_PP0_  (.CLK(clk),
    .D(stage_0),
    .QN(stage_1_qn),
    .RESETN(rst_n),
    .SETN(tie_high));
 BUFx2_ASAP7_75t_R rebuffer (.A(rd_data_qn),
    .Y(rd_data_copy));
 AO32x2_ASAP7_75t_R rmw_ao (.A1(rd_data_qn),
    .A2(stage_1_qn),
    .A3(tie_high),
    .B1(rd_data_copy),
    .B2(scan_mode),
    .Y(rmw_next));

 INVx1_ASAP7_75t_R mode_inverter (.A(scan_mode),
    .Y(mode_n));
 DFFASRHQNx1_ASAP7_75t_R \u_clocks.phase[0]$_DFF_PP0_  (.CLK(clk),
    .D(phase_qn),
    .QN(phase_qn),
    .RESETN(rst_n),
    .SETN(tie_high));
 INVx1_ASAP7_75t_R phase_inverter (.A(phase_qn),
    .Y(phase));
 AO22x2_ASAP7_75t_R clock_mux (.A1(phase),
    .A2(mode_n),
    .B1(clk),
    .B2(scan_mode),
    .Y(divided_clk));

 BUFx2_ASAP7_75t_R in_buffer_0 (.A(scan_in[0]),
    .Y(si_0));
 SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.rmw_valid$_DFF_P_  (.CLK(clk),
    .D(rmw_next),
    .QN(rmw_valid_qn),
    .SE(scan_en),
    .SI(si_0));
 SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.rmw_forward$_DFFE_PP_  (.CLK(clk),
    .D(rmw_valid_qn),
    .QN(rmw_forward_qn),
    .SE(scan_en),
    .SI(rmw_valid_qn));
 SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.read_stage$_DFF_P_  (.CLK(clk),
    .D(rmw_forward_qn),
    .QN(read_stage_qn),
    .SE(scan_en),
    .SI(rmw_forward_qn));
 INVx1_ASAP7_75t_R chain_inverter (.A(read_stage_qn),
    .Y(read_stage_inverted));
 SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.read_source[0]$_DFFE_PP_  (.CLK(clk),
    .D(read_stage_qn),
    .QN(read_source_0_qn),
    .SE(scan_en),
    .SI(read_stage_inverted));
 SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.read_source[1]$_DFFE_PP_  (.CLK(clk),
    .D(read_source_0_qn),
    .QN(read_source_1_qn),
    .SE(scan_en),
    .SI(read_source_0_qn));
 assign scan_out[0] = read_source_1_qn;

 SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.read_cleared$_DFFE_PP_  (.CLK(divided_clk),
    .D(read_source_1_qn),
    .QN(read_cleared_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.read_forward$_DFFE_PP_  (.CLK(clk),
    .D(read_cleared_qn),
    .QN(read_forward_qn),
    .SE(scan_en),
    .SI(read_cleared_qn));
 SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.clearing$_DFFE_PP_  (.CLK(clk),
    .D(read_forward_qn),
    .QN(clearing_qn),
    .SE(scan_en),
    .SI(read_forward_qn));
 SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.forward_data[0]$_DFFE_PP_  (.CLK(clk),
    .D(forward_next),
    .QN(forward_data_qn),
    .SE(scan_en),
    .SI(clearing_qn));
 SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.rd_data[0]$_DFFE_PP_  (.CLK(clk),
    .D(rd_next),
    .QN(rd_data_qn),
    .SE(scan_en),
    .SI(forward_data_qn));
 INVx1_ASAP7_75t_R out_inverter_1 (.A(rd_data_qn),
    .Y(scan_out[1]));
endmodule
