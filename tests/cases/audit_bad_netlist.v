module audit_bad (clk, a, b, c, y);
  input clk, a, b, c;
  output y;
  wire n1, n2, n3, n4, n5;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AO221x2_ASAP7_75t_SL u_ao (.A1(a), .A2(b), .B1(c), .B2(n1), .C(a), .Y(n2));
  INVx2_ASAP7_75t_SL u_inv0 (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_SL u_inv1 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_SL u_buf (.A(n4), .Y(n5));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n5), .QN(y));
  DFFHQNx1_ASAP7_75t_L u_spare (.CLK(clk), .D(a), .QN());
endmodule
