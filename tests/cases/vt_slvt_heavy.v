// ---------------------------------------------------------------
// vt_slvt_heavy.v  netlist with three SLVT cells of five
// ---------------------------------------------------------------
module vt_slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv_l (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_buf_r (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
