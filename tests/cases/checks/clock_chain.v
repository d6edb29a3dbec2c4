// One flop sits behind a buffer that drives a heavy wire, the other on the pin.
module clock_chain (clk, d, q);
  input clk;
  input d;
  output q;
  wire slow;
  wire middle;
  BUFx2_ASAP7_75t_R drive (.Y(slow), .A(clk));
  DFFHQNx1_ASAP7_75t_R late (.QN(middle), .D(d), .CLK(slow));
  DFFHQNx1_ASAP7_75t_R early (.QN(q), .D(middle), .CLK(clk));
endmodule
