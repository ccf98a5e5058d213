// SLVT share case
module slvt_case (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;

  INVx1_ASAP7_75t_SL first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL second (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL third (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R last (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L tap ();
endmodule
