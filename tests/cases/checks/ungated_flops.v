// One flop behind a clock gate and a buffer, one on the free clock.
module ungated_flops (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input d;
  output [1:0] q;
  wire gated;
  wire buffered;
  ICGx1_ASAP7_75t_R gate (.GCLK(gated), .ENA(enable), .SE(scan_en), .CLK(clk));
  BUFx2_ASAP7_75t_R tree (.Y(buffered), .A(gated));
  DFFHQNx1_ASAP7_75t_R behind (.QN(q[0]), .D(d), .CLK(buffered));
  DFFHQNx1_ASAP7_75t_R free (.QN(q[1]), .D(d), .CLK(clk));
endmodule
