module small_top (clk_core, scan_en, test_mode, in_data, out_data);
  input clk_core;
  input scan_en;
  input test_mode;
  input in_data;
  output out_data;

  wire clk_root;
  wire clk_0;
  wire clk_1;
  wire clk_top_0;
  wire [2:1] clk_top_delay;
  wire clk_top;
  wire scan_en_buffered;
  wire top_qn;
  wire [3:0] hold_chain;
  wire link_0;
  wire link_1;
  wire link_0_buffered;
  wire link_1_buffered;
  wire core_out_0;
  wire clk_gated_0;
  wire [3:1] clk_gated_delay;
  wire clk_gated;
  wire gated_qn;

  BUFx4_ASAP7_75t_R clock_root (.A(clk_core), .Y(clk_root));
  BUFx4_ASAP7_75t_R clock_0 (.A(clk_root), .Y(clk_0));
  BUFx4_ASAP7_75t_R clock_1 (.A(clk_root), .Y(clk_1));
  BUFx4_ASAP7_75t_R clock_top_0 (.A(clk_root), .Y(clk_top_0));
  BUFx4_ASAP7_75t_R clock_top_1 (.A(clk_top_0), .Y(clk_top_delay[1]));
  BUFx2_ASAP7_75t_R clock_top_2 (.A(clk_top_delay[1]), .Y(clk_top_delay[2]));
  BUFx2_ASAP7_75t_R clock_top (.A(clk_top_delay[2]), .Y(clk_top));
  BUFx2_ASAP7_75t_R scan_buffer (.A(scan_en), .Y(scan_en_buffered));
  SDFHx1_ASAP7_75t_R top_reg (.CLK(clk_top), .D(in_data), .SE(scan_en_buffered), .SI(in_data), .QN(top_qn));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_root), .ENA(in_data), .SE(scan_en_buffered), .GCLK(clk_gated_0));
  BUFx2_ASAP7_75t_R clock_gated_1 (.A(clk_gated_0), .Y(clk_gated_delay[1]));
  BUFx2_ASAP7_75t_R clock_gated_2 (.A(clk_gated_delay[1]), .Y(clk_gated_delay[2]));
  BUFx2_ASAP7_75t_R clock_gated_3 (.A(clk_gated_delay[2]), .Y(clk_gated_delay[3]));
  BUFx2_ASAP7_75t_R clock_gated (.A(clk_gated_delay[3]), .Y(clk_gated));
  SDFHx1_ASAP7_75t_R gated_reg (.CLK(clk_gated), .D(in_data), .SE(scan_en_buffered), .SI(top_qn), .QN(gated_qn));
  BUFx2_ASAP7_75t_R hold_0 (.A(top_qn), .Y(hold_chain[1]));
  BUFx2_ASAP7_75t_R hold_1 (.A(hold_chain[1]), .Y(hold_chain[2]));
  BUFx2_ASAP7_75t_R hold_2 (.A(hold_chain[2]), .Y(hold_chain[3]));
  BUFx2_ASAP7_75t_R crossing_0 (.A(link_0), .Y(link_0_buffered));
  BUFx2_ASAP7_75t_R crossing_1 (.A(link_1), .Y(link_1_buffered));
  small_tile u_tile0 (.clk_core(clk_0), .scan_en(scan_en_buffered), .test_mode(test_mode),
    .bwr_valid(link_1_buffered), .pwr_valid(link_0), .core_in(hold_chain[3]), .core_out(core_out_0));
  small_tile u_tile1 (.clk_core(clk_1), .scan_en(scan_en_buffered), .test_mode(test_mode),
    .bwr_valid(link_0_buffered), .pwr_valid(link_1), .core_in(core_out_0), .core_out(out_data));
endmodule
