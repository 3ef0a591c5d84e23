// wrong on purpose: three of the slice's four cells are SLVT, so the eight slices take the share far over 25%
module bsu_slice (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;

  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_third (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_fourth (.A(n3), .Y(y));
endmodule
