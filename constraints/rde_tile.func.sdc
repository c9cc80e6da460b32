if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# CLOCK
create_clock -name clk_core -period 869 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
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
# The SRAM views are typical only, so they get 10% on both sides.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# CORE LINKS (outer edge)
set core_inputs [get_ports {core_wr_valid core_wr_header[*] core_wr_data[*] core_rd_valid core_rd_addr[*] core_ret_ready core_start_ready core_done_valid core_done_token[*]}]
set core_outputs [get_ports {core_wr_ready core_rd_ready core_ret_valid core_ret_data[*] core_start_valid core_start_token[*] core_done_ready}]
# The top's 350 ps reaches these pins through a port buffer, with the flat
# derates on both sides of the tile's edge, so the tile keeps less than the
# top's budget (doc/constraints.rst, Core links).
set_input_delay {*}$core_clock -max 385 $core_inputs
# The tile takes the hold padding that the top gave these pins behind its
# port buffers, so that it lies on the short branches and not on the stem
# that the read check shares (doc/constraints.rst, Least delays).
set_input_delay {*}$core_clock -min -60 $core_inputs
set_output_delay {*}$core_clock -max 350 $core_outputs
set_output_delay {*}$core_clock -min -15 $core_outputs

# CROSSBAR LINKS (inner edge)
set crossbar_inputs [get_ports {pret_valid pret_tag[*] pret_data[*] pack[*] bwr_valid bwr_port[*] bwr_req[*] bwr_data[*] brd_valid[*] brd_req[*]}]
set crossbar_outputs [get_ports {pwr_valid pwr_bank[*] pwr_req[*] pwr_data[*] pwr_next_valid pwr_next_bank[*] prd_valid prd_bank[*] prd_req[*] bret_valid bret_port[*] bret_tag[*] bret_data[*] bret_next_valid bret_next_port[*] back[*]}]
set_input_delay {*}$core_clock -max 704 $crossbar_inputs
set_input_delay {*}$core_clock -min 40 $crossbar_inputs
set_output_delay {*}$core_clock -max 704 $crossbar_outputs
set_output_delay {*}$core_clock -min -15 $crossbar_outputs

# CROSSBAR GRANTS (inner edge, from the arbiters' registers in the middle of the spine)
# The budget holds the OR of the six banks' grant bits on the top's side
# (doc/constraints.rst, Crossbar grants).
set grant_inputs [get_ports {pwr_grant bret_grant}]
set_input_delay {*}$core_clock -max 340 $grant_inputs
set_input_delay {*}$core_clock -min 40 $grant_inputs

# TOKENS, CONTROL AND RESET (inner edge, from the west end of the spine)
set top_inputs [get_ports {rst_core_n tok_start_valid tok_start_token[*] ctl_width[*] ctl_flush ctl_flush_row[*] ctl_clear_error}]
set top_outputs [get_ports {tok_done_valid tok_done_token[*] tok_progress stat_error stat_busy}]
set_input_delay {*}$core_clock -max 380 $top_inputs
set_input_delay {*}$core_clock -min 5 $top_inputs
set_output_delay {*}$core_clock -max 380 $top_outputs
set_output_delay {*}$core_clock -min -15 $top_outputs

# TIE-OFF AND TEST (inner edge, from the top level)
# tile_id is a tie-off and the scan ports are idle in this mode. Like the
# token links, they come from the top with no logic on its side.
set static_inputs [get_ports {tile_id[*] scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 380 $static_inputs
set_input_delay {*}$core_clock -min 5 $static_inputs
set_output_delay {*}$core_clock -max 380 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min -15 [get_ports {scan_out[*]}]
