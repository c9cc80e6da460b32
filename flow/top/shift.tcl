source [file dirname [info script]]/corners.tcl
open_stage cts $::env(TOP_SHIFT_SDC)

# SHIFT HOLD
# The functional constraints hold scan_en at 0, so the other stages never see
# the shift paths. The scan inputs into the tiles and the resets into their
# synchronizers missed hold at FF by up to 35 ps in shift, and are padded here
# against the shift constraints.
estimate_parasitics -placement
puts "timing in shift before repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
puts "timing in shift after repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(LAYOUT_DIR)/shift.odb
