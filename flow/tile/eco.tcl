source flow/tile/corners.tcl
read_db $layout/route.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/rde_tile.func.sdc

proc extracted_figures {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# REPAIR ON THE ROUTED DATABASE
# The routed database is repaired only below the floors. This extraction
# read the signed-off tile 5.4 ps under sign-off in setup and 5.7 ps in hold,
# and a second repair of that tile took setup from +1.1 to -10.3 ps here.
# Each round of the repair is routed and kept only if it gains (a hook in the
# tools folder).
lassign [extracted_figures $layout/eco.spef] setup hold
puts [format "eco: routed database at setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < $::env(ECO_SETUP_FLOOR) || $hold < $::env(ECO_HOLD_FLOOR)} {
  source $::env(TILE_ECO_TCL)
  extracted_figures $layout/eco.spef
}

write_db $layout/eco.odb

# REPORTS
report_checks -path_delay max -group_path_count 5 -corner ss -digits 1
report_checks -path_delay min -group_path_count 5 -corner ff -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_figures eco
