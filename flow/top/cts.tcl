source [file dirname [info script]]/corners.tcl

read_db $::env(LAYOUT_DIR)/place.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
bar_listed_cells
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

set reports $::env(LAYOUT_DIR)/cts_reports
file mkdir $reports

# CLOCK TREE
# The trunk leaves clk_core on the west edge and runs along the spine to the
# six tile clock pins and the spine's registers. The tiles' views carry their
# own insertion delay (max_clock_tree_path), which the tree balances against.
# The platform's clock wire estimate (51 ohm/um) is far above M5's, where the
# trunk runs, so the tree is sized on M5.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew $::env(CLOCK_SKEW_LIMIT)

# Port budgets count from the mean arrival once the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# SETUP AND HOLD REPAIR
keep_core_links
repair_timing -setup
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement

# TIMING AFTER REPAIR
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/hold.rpt
report_clock_arrivals $reports/clock_arrivals.rpt
report_design_area

write_db $::env(LAYOUT_DIR)/cts.odb
