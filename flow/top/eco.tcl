source [file dirname [info script]]/corners.tcl
open_stage eco_setup

set reports $::env(LAYOUT_DIR)/eco_reports
file mkdir $reports

proc report_extracted {label spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  puts "timing at $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

report_extracted "setup repair" $reports/eco_setup.spef

# TEST PIN SLEW
# Case analysis holds scan_en and test_mode, so no repair sees their trees,
# while sign-off judges their slews all the same (47 scan enable pins at
# 367 ps against 320 ps here). Their trees are repaired here with the pins
# free and every other net held (repair_test_trees, corners.tcl).
unset_case_analysis [get_ports {scan_en test_mode}]
set slews [sta::max_slew_violation_count]
puts "eco: $slews pins over their slew limit with the test pins free"
if {$slews > 0} {
  repair_test_trees eco
  puts "eco: [sta::max_slew_violation_count] pins over their slew limit after repair"
}
read_sdc $::env(TOP_SDC)
report_extracted "test pin slew repair" $reports/eco_setup.spef

# HOLD ON THE ROUTED DATABASE
# Setup was repaired at SS alone (eco_setup.tcl). Both corners are loaded
# here, and hold below the floor is repaired on extracted wires, each round
# routed again and kept only if it gains (a hook in the tools folder).
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(ECO_HOLD_FLOOR)} {
  source $::env(TOP_ECO_TCL)
}

write_db $::env(LAYOUT_DIR)/eco.odb

report_extracted "ECO" $::env(LAYOUT_DIR)/eco.spef
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_clock_arrivals $reports/clock_arrivals.rpt
report_gate_table $reports/gates_routed.rpt
report_vt_causes "hold ECO"
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/hold.rpt
