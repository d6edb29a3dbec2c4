// A chain of four scan flops whose third has its scan enable tied low, so
// it loads its functional input instead of shifting.
module scan_stuck (clk, scan_en, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input d;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire gated;
  ICGx1_ASAP7_75t_R gate (.GCLK(gated), .ENA(d), .SE(scan_en), .CLK(clk));
  SDFHx1_ASAP7_75t_R stage0 (.QN(q0), .D(d), .SE(scan_en), .SI(scan_in[0]), .CLK(gated));
  SDFHx1_ASAP7_75t_R stage1 (.QN(q1), .D(q0), .SE(scan_en), .SI(q0), .CLK(gated));
  SDFHx1_ASAP7_75t_R stage2 (.QN(q2), .D(d), .SE(1'b0), .SI(q1), .CLK(gated));
  SDFHx1_ASAP7_75t_R stage3 (.QN(q3), .D(q2), .SE(scan_en), .SI(q2), .CLK(gated));
  BUFx2_ASAP7_75t_R out (.Y(scan_out[0]), .A(q3));
endmodule
