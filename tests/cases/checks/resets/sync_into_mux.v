// A reset synchronizer with an asynchronous clear whose second stage, through
// an OR gate, drives the select of the hold mux in front of a flop that it
// does not reset: while rst_n is low the flop loads data_in.
module resets (clk,
    rst_n,
    load,
    data_in,
    data_out);
 input clk;
 input rst_n;
 input load;
 input data_in;
 output data_out;

 wire tie_high;
 wire stage_0_qn;
 wire stage_0;
 wire stage_1_qn;
 wire select;
 wire select_n;
 wire held;
 wire next;
 wire data_qn;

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
 OR2x2_ASAP7_75t_R select_or (.A(stage_1_qn),
    .B(load),
    .Y(select));
 INVx1_ASAP7_75t_R select_inverter (.A(select),
    .Y(select_n));
 AO22x1_ASAP7_75t_R hold_mux (.A1(select),
    .A2(data_in),
    .B1(select_n),
    .B2(held),
    .Y(next));
 DFFHQNx1_ASAP7_75t_R \u_core.data$_DFF_P_  (.CLK(clk),
    .D(next),
    .QN(data_qn));
 INVx1_ASAP7_75t_R data_inverter (.A(data_qn),
    .Y(held));
 assign data_out = held;
endmodule
