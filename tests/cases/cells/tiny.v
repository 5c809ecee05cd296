module tiny (clk, din, scan_in, scan_en, dout);
 input clk;
 input din;
 input scan_in;
 input scan_en;
 output dout;

 wire q0;
 wire q1;
 wire d1;
 wire clknet;
 wire net1;
 wire net2;
 wire net3;
 wire net4;

 SDFHx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clknet), .D(net1), .SE(scan_en), .SI(net4), .QN(q0));
 INVx1_ASAP7_75t_R _1_ (.A(q0), .Y(d1));
 SDFHx1_ASAP7_75t_R \second$_DFF_P_  (.CLK(clknet), .D(d1), .SE(scan_en), .SI(net3), .QN(q1));
 INVx1_ASAP7_75t_R _2_ (.A(q1), .Y(net2));
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet));
 BUFx2_ASAP7_75t_R hold1 (.A(din), .Y(net1));
 BUFx2_ASAP7_75t_R hold2 (.A(q0), .Y(net3));
 BUFx2_ASAP7_75t_R hold3 (.A(scan_in), .Y(net4));
 BUFx2_ASAP7_75t_R rebuffer4 (.A(net2), .Y(dout));
endmodule
