// Bad case for the SLVT share check: 3 of 10 logic cells are SLVT (30 %).
// Counting the fill and tap cells as well would give 3 of 16 and pass.
module slvt_share_bad (a, b, y);
  input a;
  input b;
  output y;
  wire [7:0] n;
  NAND2xp5_ASAP7_75t_SL u_nand0 (.A(a), .B(b), .Y(n[0]));
  NAND2xp5_ASAP7_75t_SL u_nand1 (.A(n[0]), .B(b), .Y(n[1]));
  INVx1_ASAP7_75t_SL u_inv0 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_R u_inv1 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_R u_inv2 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_R u_inv3 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_R u_buf0 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_L u_buf1 (.A(n[6]), .Y(n[7]));
  BUFx2_ASAP7_75t_L \u_out.buf  (.A(n[7]), .Y(y));
  TIELOx1_ASAP7_75t_L u_tie ();
  FILLER_ASAP7_75t_R u_fill0 ();
  FILLER_ASAP7_75t_R u_fill1 ();
  FILLERxp5_ASAP7_75t_R u_fill2 ();
  DECAPx2_ASAP7_75t_R u_decap0 ();
  TAPCELL_ASAP7_75t_R u_tap0 ();
  TAPCELL_ASAP7_75t_R u_tap1 ();
endmodule
