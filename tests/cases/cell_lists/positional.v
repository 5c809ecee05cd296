module tiny (clk, din, scan_in, scan_en, dout);
 input clk;
 input din;
 input scan_in;
 input scan_en;
 output dout;

 wire q0;
 wire d1;
 wire clknet;
 wire net1;
 wire net2;

 SDFHx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clknet), .D(net1), .SE(scan_en), .SI(scan_in), .QN(q0));
 INVx1_ASAP7_75t_SL _1_ (.A(q0), .Y(d1));
 NAND2x1_ASAP7_75t_L _2_ (.A(d1), .B(din), .Y(net2));
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet));
 BUFx2_ASAP7_75t_R hold1 (.A(din), .Y(net1));
 INVx1_ASAP7_75t_R _3_ (net2, dout);
endmodule
