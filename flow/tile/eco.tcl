source flow/tile/corners.tcl
read_db $layout/eco_setup.odb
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

# HOLD ON THE ROUTED DATABASE
# Setup was repaired at SS alone (eco_setup.tcl). Both corners are loaded
# here, and hold is repaired only below the floor: this session's reading
# was 5.7 ps under sign-off's on the signed-off tile, and a second repair
# of that tile took setup from +1.1 to -10.3 ps. Each round of the repair
# is routed and kept only if it gains (a hook in the tools folder).
lassign [extracted_figures $layout/eco.spef] setup hold
puts [format "eco: database at setup %.1f ps, hold %.1f ps" $setup $hold]
if {$hold < $::env(ECO_HOLD_FLOOR)} {
  source $::env(TILE_ECO_TCL)
  extracted_figures $layout/eco.spef
}

write_db $layout/eco.odb

# REPORTS
report_checks -path_delay max -group_path_count 5 -corner ss -digits 1
report_checks -path_delay min -group_path_count 5 -corner ff -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_figures eco
