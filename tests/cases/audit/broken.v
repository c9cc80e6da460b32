module small_tile (clk, a, y);
  input clk;
  input a;
  output y;
  always @(posedge clk) y <= a;
endmodule
