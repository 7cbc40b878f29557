module cells_banned (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire q;

  NAND2xp5_ASAP7_75t_R u_nand (
    .A(a),
    .B(b),
    .Y(n1)
  );
  AOI222xp33_ASAP7_75t_R u_aoi (
    .A1(n1),
    .A2(a),
    .B1(b),
    .B2(c),
    .C1(a),
    .C2(c),
    .Y(n2)
  );
  INVxp33_ASAP7_75t_L u_inv (
    .A(n2),
    .Y(n3)
  );
  DFFHQNx1_ASAP7_75t_L u_flop (
    .CLK(clk),
    .D(n3),
    .QN(q)
  );
  BUFx2_ASAP7_75t_SL u_buf (
    .A(q),
    .Y(y)
  );
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
