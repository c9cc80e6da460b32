source flow/tile/setup.tcl
read_db $layout/scan.odb
source $platform/setRC.tcl
read_sdc constraints/rde_tile.func.sdc

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement

# TIMING REPAIR
# Setup sizing now, because the placed tile is held to its target before the
# clock tree. The tree stage repairs again with the built clock.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# SUPPLIES
# Every placed cell must sit on both rails.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $layout/place.odb
write_def $layout/placed.def

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from [get_ports {pwr_grant bret_grant}] -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
set combinational 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[$master isSequential] || [string match ICG* [$master getName]]} continue
  incr combinational
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, utilization %.1f%%, %d cells, SLVT %.1f%% of %d combinational" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [expr {100 * $used / $core_area}] $cells [expr {100.0 * $slvt / max($combinational, 1)}] $combinational]
