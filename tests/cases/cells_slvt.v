module cells_slvt (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire q;

  NAND2xp5_ASAP7_75t_SL u_nand (
    .A(a),
    .B(b),
    .Y(n1)
  );
  INVx1_ASAP7_75t_SL u_inv (
    .A(n1),
    .Y(n2)
  );
  NOR2xp67_ASAP7_75t_SL u_nor (
    .A(n2),
    .B(a),
    .Y(n3)
  );
  XOR2xp5_ASAP7_75t_R u_xor (
    .A(n3),
    .B(b),
    .Y(n4)
  );
  BUFx2_ASAP7_75t_L u_buf (
    .A(n4),
    .Y(n5)
  );
  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK(clk),
    .D(n5),
    .QN(q)
  );
  INVx1_ASAP7_75t_R u_out (
    .A(q),
    .Y(y)
  );

  // fill, tap and decap would bring the share under the limit if they were counted
  TAPCELL_ASAP7_75t_R u_tap0 ();
  TAPCELL_ASAP7_75t_R u_tap1 ();
  FILLERxp5_ASAP7_75t_R u_fill0 ();
  FILLERxp5_ASAP7_75t_R u_fill1 ();
  DECAPx1_ASAP7_75t_R u_decap0 ();
endmodule
