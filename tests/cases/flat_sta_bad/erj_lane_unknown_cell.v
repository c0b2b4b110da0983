module erj_lane (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch;
  wire middle;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(launch));
  INVx1_NO_SUCH_KIT slow (.A(launch), .Y(middle));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(middle), .QN(q));
endmodule
