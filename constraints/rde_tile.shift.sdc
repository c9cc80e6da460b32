if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# MODE
# Every scan flop takes its scan input, and the top bypasses the reset synchronizer.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so they get 10% on both sides.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk_core]

# PORTS
set_input_delay {*}$shift_clock -max 4000 [all_inputs -no_clocks]
set_output_delay {*}$shift_clock -max 4000 [all_outputs]

# LEAST DELAYS
# The same registers drive and take the ports while shifting, so the least
# delays are those of the functional mode.
set_input_delay {*}$shift_clock -min 5 [all_inputs -no_clocks]
set_input_delay {*}$shift_clock -min 40 [get_ports {pret_valid pret_tag[*] pret_data[*] pack[*] bwr_valid bwr_port[*] bwr_req[*] bwr_data[*] brd_valid[*] brd_req[*] pwr_grant bret_grant}]
set_input_delay {*}$shift_clock -min -60 [get_ports {core_wr_valid core_wr_header[*] core_wr_data[*] core_rd_valid core_rd_addr[*] core_ret_ready core_start_ready core_done_valid core_done_token[*]}]
set_output_delay {*}$shift_clock -min -15 [all_outputs]
