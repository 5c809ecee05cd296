module tiny(clk, din, scan_in, scan_en, dout);
  input clk;
  input din;
  input scan_in;
  input scan_en;
  output dout;
  wire q0;
  wire q1;
  wire d1;
  DFFHQNx1_ASAP7_75t_R first$_DFF_P_ (.CLK(clk), .D(din), .QN(q0));
  INVx1_ASAP7_75t_R _1_ (.A(q0), .Y(d1));
  DFFHQNx1_ASAP7_75t_R second$_DFF_P_ (.CLK(clk), .D(d1), .QN(q1));
  INVx1_ASAP7_75t_R _2_ (.A(q1), .Y(dout));
endmodule
