# This session loads the slow corner alone, so that the port budgets count
# from its own mean arrival, as in sign-off.
set ::env(LOAD_CORNERS) ss
source [file dirname [info script]]/corners.tcl
open_stage route

proc setup_at_ss {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner ss $spef
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# SETUP ON THE ROUTED DATABASE
# The last setup misses are repaired at SS on extracted wires, each round
# routed again and kept if it gains (a hook in the tools folder).
set setup [setup_at_ss $::env(LAYOUT_DIR)/eco_setup.spef]
puts [format "eco_setup: routed database at setup %.1f ps at SS" $setup]
if {$setup < 0.0} {
  source $::env(TOP_ECO_SETUP_TCL)
  set setup [setup_at_ss $::env(LAYOUT_DIR)/eco_setup.spef]
}
write_db $::env(LAYOUT_DIR)/eco_setup.odb
report_vt_causes "setup ECO"
puts [format "eco_setup: setup WNS %.1f ps, TNS %.1f ps at SS" $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
# The final stage compares its own reading with this one.
file mkdir $::env(LAYOUT_DIR)/eco_reports
set handle [open $::env(LAYOUT_DIR)/eco_reports/functional_setup.txt w]
puts $handle [format "%.3f" $setup]
close $handle
report_checks -path_delay max -corner ss -group_path_count 10 -format end -digits 1
