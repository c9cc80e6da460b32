source [file dirname [info script]]/corners.tcl
open_stage eco $::env(TOP_SHIFT_SDC)

# SHIFT HOLD ON THE ROUTED DATABASE
# The functional constraints take no hold on the reset and scan inputs, so
# the route stage's setup repair took out buffers that the shift stage had
# put there, and sign-off read -76.6 ps of shift hold at rst_core_n. Kept
# through routing instead, those buffers broke the reset's one-cycle bound
# in the functional mode by 24.5 ps. The shift paths are padded here again
# on extracted wires, below the same floor as the functional ECO.
set reports $::env(LAYOUT_DIR)/eco_reports
file mkdir $reports
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $reports/eco_shift.spef
foreach corner {ss ff} {
  read_spef -corner $corner $reports/eco_shift.spef
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco_shift: routed database at hold %.1f ps in shift" $hold]
if {$hold < $::env(ECO_HOLD_FLOOR)} {
  source $::env(TOP_ECO_TCL)
}
write_db $::env(LAYOUT_DIR)/eco_shift.odb
report_vt_causes "shift ECO"

extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $reports/eco_shift.spef
foreach corner {ss ff} {
  read_spef -corner $corner $reports/eco_shift.spef
}
puts [format "eco_shift: hold WNS %.1f ps in shift" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -corner ff -group_path_count 5 -format end -digits 1
