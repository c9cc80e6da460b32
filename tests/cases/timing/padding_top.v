module small_top (clk_core, scan_en, test_mode, in_data, out_data);
  input clk_core;
  input scan_en;
  input test_mode;
  input in_data;
  output out_data;

  wire clk_0;
  wire clk_1;
  wire in_buffered;
  wire [2:1] in_padded;
  wire top_qn;
  wire link_0;
  wire link_1;
  wire core_out_0;

  BUFx4_ASAP7_75t_R clock_0 (.A(clk_core), .Y(clk_0));
  BUFx4_ASAP7_75t_R clock_1 (.A(clk_core), .Y(clk_1));
  BUFx2_ASAP7_75t_R input0 (.A(in_data), .Y(in_buffered));
  BUFx2_ASAP7_75t_R hold10 (.A(in_buffered), .Y(in_padded[1]));
  BUFx2_ASAP7_75t_R hold11 (.A(in_padded[1]), .Y(in_padded[2]));
  SDFHx1_ASAP7_75t_R top_reg (.CLK(clk_0), .D(in_buffered), .SE(scan_en), .SI(in_buffered), .QN(top_qn));
  small_tile u_tile0 (.clk_core(clk_0), .scan_en(scan_en), .test_mode(test_mode),
    .bwr_valid(link_1), .pwr_valid(link_0), .core_in(in_padded[2]), .core_out(core_out_0));
  small_tile u_tile1 (.clk_core(clk_1), .scan_en(scan_en), .test_mode(test_mode),
    .bwr_valid(link_0), .pwr_valid(link_1), .core_in(core_out_0), .core_out(out_data));
endmodule
