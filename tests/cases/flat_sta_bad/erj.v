module erj (clk, d, q);
  input clk;
  input d;
  output q;
  wire [4:0] link;

  erj_intake u_intake (.clk(clk), .d(d), .q(link[0]));
  erj_lane u_lane0 (.clk(clk), .d(link[0]), .q(link[1]));
  erj_lane u_lane1 (.clk(clk), .d(link[1]), .q(link[2]));
  erj_lane u_lane2 (.clk(clk), .d(link[2]), .q(link[3]));
  erj_lane u_lane3 (.clk(clk), .d(link[3]), .q(link[4]));
  BUFx2_ASAP7_75t_R out (.A(link[4]), .Y(q));
endmodule
