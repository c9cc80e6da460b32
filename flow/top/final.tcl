# This session loads the slow corner alone, as the setup ECO stage and
# sign-off do.
set ::env(LOAD_CORNERS) ss
source [file dirname [info script]]/corners.tcl
open_stage eco_shift

# FUNCTIONAL SETUP AFTER THE ECO STAGES
# The stages after the setup ECO time hold with both corners loaded, or the
# shift mode alone, where the functional paths keep nanoseconds of slack, and
# the test pins' repair resizes cells that functional paths pass through.
# This stage reads functional setup at SS again as the setup ECO did, with
# the constraints read after the extracted wires (the port budgets' reference
# register), and fails where the stages between cost more than 1 ps.
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(LAYOUT_DIR)/final_check.spef
read_spef -corner ss $::env(LAYOUT_DIR)/final_check.spef
read_sdc $::env(TOP_SDC)
set handle [open $::env(LAYOUT_DIR)/eco_reports/functional_setup.txt]
set before [string trim [read $handle]]
close $handle
set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "final: functional setup WNS %.1f ps, TNS %.1f ps (%.1f ps after the setup ECO)" \
  $after [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $before]
if {$after < $before - 1.0} {
  report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  error [format "final: the stages after the setup ECO took functional setup at SS from %.1f ps to %.1f ps" $before $after]
}
file delete $::env(LAYOUT_DIR)/final_check.spef

# FILLERS
# Plain fillers of every flavour, so that each gap takes the implant of its
# neighbours. Decap cells added after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
