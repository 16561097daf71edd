// Chain 0 forks: the first flop feeds the scan inputs of two flops.
// (chains.v with one connection changed)
module chains (clk,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 output data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a_q;
 wire b_q;
 wire c_q;
 wire \in_0.buffered ;
 wire c_si;

 BUFx2_ASAP7_75t_L in_buffer_0 (.A(scan_in[0]),
    .Y(\in_0.buffered ));
 SDFHx1_ASAP7_75t_L \u_a.q$_DFF_P_  (.CLK(clk),
    .D(b_q),
    .QN(a_q),
    .SE(scan_en),
    .SI(\in_0.buffered ));
 SDFHx1_ASAP7_75t_L \u_b.q$_DFF_P_  (.CLK(clk),
    .D(a_q),
    .QN(b_q),
    .SE(scan_en),
    .SI(a_q));
 AND2x2_ASAP7_75t_R functional (.A(a_q),
    .B(b_q),
    .Y(data));
 INVx1_ASAP7_75t_R out_inverter_0 (.A(b_q),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L in_buffer_1 (.A(scan_in[1]),
    .Y(c_si));
 SDFHx1_ASAP7_75t_L \u_c.q$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .QN(c_q),
    .SE(scan_en),
    .SI(a_q));
 assign scan_out[1] = c_q;
endmodule
