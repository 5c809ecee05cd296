module scan_case (core_clk,
    scan_en,
    scan_mode,
    data,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input scan_mode;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire enable;
 wire q0;
 wire q1;
 wire q2;
 wire q2_held;
 wire q3;
 wire q4;
 wire q4_n;
 wire scan_out_net_0;
 wire scan_out_net_1;

 TIELOx1_ASAP7_75t_R tie (.L(enable));
 ICGx2_ASAP7_75t_L gate (.GCLK(gated_clk),
    .ENA(enable),
    .SE(enable),
    .CLK(core_clk));
 SDFHx1_ASAP7_75t_R flop0 (.CLK(core_clk),
    .QN(q0),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_SL flop1 (.CLK(core_clk),
    .QN(q1),
    .D(q0),
    .SE(enable),
    .SI(q0));
 SDFHx2_ASAP7_75t_R flop2 (.CLK(gated_clk),
    .QN(q2),
    .D(q1),
    .SE(scan_en),
    .SI(q1));
 BUFx2_ASAP7_75t_R hold (.A(q2),
    .Y(q2_held));
 BUFx4f_ASAP7_75t_R out0 (.A(q2_held),
    .Y(scan_out_net_0));
 SDFHx1_ASAP7_75t_L flop3 (.CLK(gated_clk),
    .QN(q3),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R flop4 (.CLK(core_clk),
    .QN(q4),
    .D(q3),
    .SE(scan_en),
    .SI(q3));
 INVx2_ASAP7_75t_R invert (.A(q4),
    .Y(q4_n));
 BUFx4f_ASAP7_75t_R out1 (.A(q4_n),
    .Y(scan_out_net_1));
 assign scan_out[0] = scan_out_net_0;
 assign scan_out[1] = scan_out_net_1;
endmodule
