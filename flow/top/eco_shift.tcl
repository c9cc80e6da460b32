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

proc read_extracted {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::reports/eco_shift.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::reports/eco_shift.spef
  }
}

read_extracted

# TEST PIN SLEW
# Case analysis holds scan_en and test_mode in both modes, so no repair sees
# their trees, while sign-off judges their slews all the same. After the ECO
# stages had buffered other nets, one routed top had 37 pins of the test_mode
# tree at up to 428 ps at SS (limit 320 ps). Their trees are repaired here
# with the pins free, and the constraints are read again after it.
unset_case_analysis [get_ports {scan_en test_mode}]
set slews [sta::max_slew_violation_count]
puts "eco_shift: $slews pins over their slew limit with the test pins free"
if {$slews > 0} {
  repair_test_trees eco_shift
  puts "eco_shift: [sta::max_slew_violation_count] pins over their slew limit after repair"
}
read_sdc $::env(TOP_SHIFT_SDC)

read_extracted
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco_shift: routed database at hold %.1f ps in shift" $hold]
if {$hold < $::env(ECO_HOLD_FLOOR)} {
  source $::env(TOP_ECO_TCL)
}
read_extracted
puts [format "eco_shift: hold WNS %.1f ps in shift" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -corner ff -group_path_count 5 -format end -digits 1

write_db $::env(LAYOUT_DIR)/eco_shift.odb
report_vt_causes "shift ECO"
