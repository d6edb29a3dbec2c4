// Two of three standard cells are SLVT.
module slvt_heavy (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL first (.Y(n1), .A(a));
  INVx1_ASAP7_75t_SL second (.Y(n2), .A(n1));
  BUFx2_ASAP7_75t_R third (.Y(y), .A(n2));
endmodule
