# This session loads the slow corner alone, so that the port budgets count
# from its own mean arrival, as in sign-off. The two-corner session read the
# tile's worst setup end as an inner-edge output at -7.4 ps, and sign-off two
# core inputs at -5.5 ps, which no repair there took on.
set ::env(LOAD_CORNERS) SS
source flow/tile/corners.tcl
read_db $layout/route.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/rde_tile.func.sdc

# SETUP ON THE ROUTED DATABASE
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/eco_setup.spef
read_spef -corner ss $layout/eco_setup.spef
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco_setup: routed database at setup %.1f ps at SS" $setup]
if {$setup < 0.0} {
  source $::env(TILE_ECO_SETUP_TCL)
}
write_db $layout/eco_setup.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/eco_setup.spef
read_spef -corner ss $layout/eco_setup.spef
report_checks -path_delay max -group_path_count 5 -corner ss -digits 1
puts [format "eco_setup: setup WNS %.1f ps, TNS %.1f ps at SS" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
