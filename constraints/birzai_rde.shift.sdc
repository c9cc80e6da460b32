if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 [get_clocks clk_fabric]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# MODE
# Every scan flop takes its scan input, and both reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fabric]

# PORTS
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready rst_fabric_n}]
set core_inputs [get_ports {core*_wr_valid core*_wr_header[*] core*_wr_data[*] core*_rd_valid core*_rd_addr[*] core*_ret_ready core*_start_ready core*_done_valid core*_done_token[*] row_start_valid row_start_token[*] disp_ready rst_core_n scan_en test_mode}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set core_outputs [get_ports {core*_wr_ready core*_rd_ready core*_ret_valid core*_ret_data[*] core*_start_valid core*_start_token[*] core*_done_ready row_start_ready disp_valid disp_token[*]}]
set_input_delay {*}$fabric_clock -max 4000 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$fabric_clock -max 4000 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# A chain belongs to one clock, either one, so the scan ports count from both.
foreach clock [list $core_clock $fabric_clock] {
  set_input_delay {*}$clock -add_delay -max 4000 [get_ports {scan_in[*]}]
  set_input_delay {*}$clock -add_delay -min 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$clock -add_delay -max 4000 [get_ports {scan_out[*]}]
  set_output_delay {*}$clock -add_delay -min 0 [get_ports {scan_out[*]}]
}

# CLOCK CROSSINGS
# While shifting, scan flops load their scan inputs, so a crossing ends only at a synchronizer and the tester need not keep the two clocks in phase. The bound is one shift cycle.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The two-flop synchronizer takes the place of a hold check on this asynchronous crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# While shifting, scan flops load their scan inputs, so a crossing ends only at a synchronizer and the tester need not keep the two clocks in phase. The bound is one shift cycle.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The two-flop synchronizer takes the place of a hold check on this asynchronous crossing.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
