if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# CLOCKS
create_clock -name clk_core -period 869 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 [get_clocks clk_fabric]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# MODE
# Scan shift and the reset bypass are off in the functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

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

# CORE LINKS (tile outer edges)
set core_inputs [get_ports {core*_wr_valid core*_wr_header[*] core*_wr_data[*] core*_rd_valid core*_rd_addr[*] core*_ret_ready core*_start_ready core*_done_valid core*_done_token[*]}]
set core_outputs [get_ports {core*_wr_ready core*_rd_ready core*_ret_valid core*_ret_data[*] core*_start_valid core*_start_token[*] core*_done_ready}]
set_input_delay {*}$core_clock -max 350 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 350 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ROW STARTS (west edge)
set_input_delay {*}$core_clock -max 430 [get_ports {row_start_valid row_start_token[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {row_start_valid row_start_token[*]}]
set_output_delay {*}$core_clock -max 430 [get_ports row_start_ready]
set_output_delay {*}$core_clock -min 0 [get_ports row_start_ready]

# DISPLAY TOKENS (west edge)
set_input_delay {*}$core_clock -max 475 [get_ports disp_ready]
set_input_delay {*}$core_clock -min 0 [get_ports disp_ready]
set_output_delay {*}$core_clock -max 475 [get_ports {disp_valid disp_token[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {disp_valid disp_token[*]}]

# REGISTERS (west edge, fabric clock)
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_clock -max 1100 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1100 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# RESETS
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$fabric_clock 0 [get_ports rst_fabric_n]
# rst_core_n is asynchronous and reaches only the first stage of its synchronizer. It must get there within one core cycle, or reset would start an edge late.
set_max_delay -ignore_clock_latency 869 -from [get_ports rst_core_n]
# The synchronizer takes the place of a hold check on this asynchronous input.
set_false_path -hold -from [get_ports rst_core_n]
# rst_fabric_n is asynchronous and reaches only the first stage of its synchronizer. It must get there within one fabric cycle, or reset would start an edge late.
set_max_delay -ignore_clock_latency 2500 -from [get_ports rst_fabric_n]
# The synchronizer takes the place of a hold check on this asynchronous input.
set_false_path -hold -from [get_ports rst_fabric_n]

# CLOCK CROSSINGS
# Register writes, acknowledges and status snapshots cross by handshake. Each held word must settle within one core cycle, well before its request is synchronized.
set_max_delay -ignore_clock_latency 869 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The two-flop synchronizer takes the place of a hold check on this asynchronous crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Register writes, acknowledges and status snapshots cross by handshake. Each held word must settle within one core cycle, well before its request is synchronized.
set_max_delay -ignore_clock_latency 869 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The two-flop synchronizer takes the place of a hold check on this asynchronous crossing.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# TEST PORTS
# These ports are idle in this mode. Each scan port counts from the clock of
# its chain: chain 3 holds the fabric registers, every other chain the core
# registers (the top's chains 0 to 2 and the tiles' chains 4 to 99).
set_input_delay {*}$core_clock -max 100 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode}]
set fabric_scan_in [get_ports {scan_in[3]}]
set fabric_scan_out [get_ports {scan_out[3]}]
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports {scan_in[*]}] {
  if {[get_full_name $port] ne {scan_in[3]}} {
    lappend core_scan_in $port
  }
}
foreach port [get_ports {scan_out[*]}] {
  if {[get_full_name $port] ne {scan_out[3]}} {
    lappend core_scan_out $port
  }
}
set_input_delay {*}$fabric_clock -max 100 $fabric_scan_in
set_input_delay {*}$fabric_clock -min 0 $fabric_scan_in
set_output_delay {*}$fabric_clock -max 100 $fabric_scan_out
set_output_delay {*}$fabric_clock -min 0 $fabric_scan_out
set_input_delay {*}$core_clock -max 100 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 100 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
# A scan input reaches a register only through its scan mux, which scan_en
# holds closed in this mode. The chains are timed in mode shift, at 10 ns.
set_false_path -from [get_ports {scan_in[*]}]
# A chain end carries a functional register that no receiver reads while
# scan_en is 0. The chains are timed in mode shift, at 10 ns.
set_false_path -to [get_ports {scan_out[*]}]
