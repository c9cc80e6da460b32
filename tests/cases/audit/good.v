module slice (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire \q_reg[0]_QN ;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  XOR2x1_ASAP7_75t_L u_xor (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf (.A(n3), .Y(y));
  DFFHQNx1_ASAP7_75t_L \q_reg[0] (.CLK(clk), .D(n2), .QN(\q_reg[0]_QN ));
endmodule

module small_tile (clk, a, b, y);
  input clk;
  input [1:0] a;
  input [1:0] b;
  output [1:0] y;
  wire tie;
  slice u_slice0 (.clk(clk), .a(a[0]), .b(b[0]), .y(y[0]));
  slice u_slice1 (.clk(clk), .a(a[1]), .b(b[1]), .y(y[1]));
  TIELOx1_ASAP7_75t_R u_tie (.L(tie));
  AND2x2_ASAP7_75t_R u_and (.A(a[0]), .B(a[1]), .Y(unused_and));
  fakeram_256x64 u_ram (.clk(clk), .ce_in(tie), .we_in(tie));
  assign unused = 1'b0;
endmodule
