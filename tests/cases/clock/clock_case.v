module clock_case (clk, enable, d, q0, q1);
  input clk;
  input enable;
  input d;
  output q0;
  output q1;
  wire root;
  wire gated;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(root));
  ICGx2_ASAP7_75t_R group_gate (.CLK(root), .ENA(enable), .SE(1'b0), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R free_flop (.CLK(root), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_R gated_flop (.CLK(gated), .D(d), .QN(q1));
endmodule
