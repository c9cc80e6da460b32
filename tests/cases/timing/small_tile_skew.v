module small_tile (clk_core, scan_en, test_mode, bwr_valid, pwr_valid, core_in, core_out);
  input clk_core;
  input scan_en;
  input test_mode;
  input bwr_valid;
  output pwr_valid;
  input core_in;
  output core_out;

  wire clk_leaf;
  wire capture_qn;
  wire launch_qn;
  wire ram_qn;
  wire [63:0] ram_out;
  wire [5:0] late_clock;

  BUFx4_ASAP7_75t_R clock_leaf (.A(clk_core), .Y(clk_leaf));
  SDFHx1_ASAP7_75t_R capture_reg (.CLK(clk_leaf), .D(bwr_valid), .SE(scan_en), .SI(core_in), .QN(capture_qn));
  BUFx2_ASAP7_75t_R late_clock_0 (.A(clk_leaf), .Y(late_clock[1]));
  BUFx2_ASAP7_75t_R late_clock_1 (.A(late_clock[1]), .Y(late_clock[2]));
  BUFx2_ASAP7_75t_R late_clock_2 (.A(late_clock[2]), .Y(late_clock[3]));
  BUFx2_ASAP7_75t_R late_clock_3 (.A(late_clock[3]), .Y(late_clock[4]));
  BUFx2_ASAP7_75t_R late_clock_4 (.A(late_clock[4]), .Y(late_clock[5]));
  SDFHx1_ASAP7_75t_R launch_reg (.CLK(late_clock[5]), .D(capture_qn), .SE(scan_en), .SI(capture_qn), .QN(launch_qn));
  INVx2_ASAP7_75t_R link_driver (.A(launch_qn), .Y(pwr_valid));
  fakeram_256x64 ram (.clk(clk_leaf), .ce_in(launch_qn), .we_in(capture_qn), .rd_out(ram_out));
  SDFHx1_ASAP7_75t_R ram_reg (.CLK(clk_leaf), .D(ram_out[0]), .SE(scan_en), .SI(launch_qn), .QN(ram_qn));
  INVx2_ASAP7_75t_R core_driver (.A(ram_qn), .Y(core_out));
endmodule
