module small_tile (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire qn;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  INVxp33_ASAP7_75t_R u_weak (.A(n2), .Y(n3));
  XOR2x1_ASAP7_75t_SL u_xor (.A(n3), .B(a), .Y(y));
  NAND4xp75_ASAP7_75t_L u_stack (.A(a), .B(b), .C(n1), .D(n2), .Y());
  DFFHQNx1_ASAP7_75t_SL q_reg (.CLK(clk), .D(n2), .QN(qn));
endmodule
