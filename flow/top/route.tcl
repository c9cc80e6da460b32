source [file dirname [info script]]/corners.tcl
open_stage shift

set reports $::env(LAYOUT_DIR)/route_reports
file mkdir $reports

# Entries of a congestion or DRC report: for the global route, the regions
# that it left short of tracks. The router writes its congestion report only
# where some remain, so each report is removed before the step that writes it,
# and a step that returned without one left none.
proc report_entries {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

proc report_stage_timing {label} {
  puts "timing at $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# GLOBAL ROUTE
file delete $reports/congestion_first.rpt $reports/congestion.rpt $reports/drc.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion_first.rpt
puts "route: [report_entries $reports/congestion_first.rpt] overflow regions after the first global route"
estimate_parasitics -global_routing
report_stage_timing "global route"

# REGISTER BRANCH ON THE GLOBAL ROUTES
# The tree stage sets the registers' chain on placement estimates, and a
# routed branch then came 12 ps early in one run and 2 ps late in another.
# Where the registers lie further than REGISTER_TOLERANCE from R's centre,
# the chain's stretch is found again by bisection on the global routes, each
# step routing the moved stages' nets anew. A stage is added or taken out
# first when the centre lies beyond the reach of the stretch.
report_register_branch "route: global route"
set chain [register_chain]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set port_box [[[ord::get_db_block] findBTerm clk_core] getBBox]
set chain_x [expr {[$port_box xMax] / double($dbu) + 9.0}]
set chain_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu - 18.0}]
set measure {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
if {abs([reference_centre]) > $::env(REGISTER_TOLERANCE)} {
  foreach inst $chain {
    $inst setDoNotTouch 0
  }
  place_chain $chain $chain_x $chain_y [expr {1.5 * $::env(CHAIN_SPAN)}]
  uplevel #0 $measure
  puts [format "chain: %d stages at the longest stretch, centre %+.1f ps" [llength $chain] [reference_centre]]
  if {[reference_centre] < 0} {
    set span [build_register_chain [get_cells clk_core_registers_root*] $chain_x $chain_y $::env(CHAIN_SPAN) $measure]
  } else {
    place_chain $chain $chain_x $chain_y [expr {0.5 * $::env(CHAIN_SPAN)}]
    uplevel #0 $measure
    puts [format "chain: %d stages at the shortest stretch, centre %+.1f ps" [llength $chain] [reference_centre]]
    if {[reference_centre] > 0} {
      # One stage comes out, and its loads move to its input net.
      set head [lindex $chain 0]
      set output [[$head findITerm Y] getNet]
      set input [[$head findITerm A] getNet]
      foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load ne $head} {
          set held [$load isDoNotTouch]
          $load setDoNotTouch 0
          $iterm disconnect
          $iterm connect $input
          $load setDoNotTouch $held
        }
      }
      odb::dbInst_destroy $head
      odb::dbNet_destroy $output
      set span [trim_register_chain $chain_x $chain_y [expr {0.5 * $::env(CHAIN_SPAN)}] [expr {1.5 * $::env(CHAIN_SPAN)}] $measure]
    } else {
      set span [trim_register_chain $chain_x $chain_y [expr {0.5 * $::env(CHAIN_SPAN)}] [expr {1.5 * $::env(CHAIN_SPAN)}] $measure]
    }
  }
  foreach inst [register_chain] {
    $inst setDoNotTouch 1
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "chain: after legalization, centre %+.1f ps" [reference_centre]]
report_register_branch "route"

# REPAIR ON GLOBAL ROUTES
# Two rounds: the first round's reroute of the repaired nets lengthens some of
# the critical ones again. Both work to a margin (ROUTE_SETUP_MARGIN) for
# what the last global route of the whole design takes back (flow/top.mk).
foreach round {1 2} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
  repair_hold $::env(HOLD_MARGIN)
  detailed_placement
  file delete $reports/congestion.rpt
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  estimate_parasitics -global_routing
  report_stage_timing "global route after repair $round"
}

# FINAL GLOBAL ROUTE
# The repairs' incremental routes leave the nets around them as they were; a
# last route of the whole design, with the full search for overflow, gives the
# detailed route its guides where the repairs left more regions over the
# reserve than the detailed route takes. Where they left fewer, a whole
# route took back what the repairs had won on the crossbar links: one top
# read -38.7 ps after the second repair and -73.1 ps after the whole route
# (runs/top-route-10.rst).
set repaired_overflow [report_entries $reports/congestion.rpt]
puts [format "route: %d overflow regions, worst setup slack %.1f ps after the repairs" \
  $repaired_overflow [sta::worst_slack -max]]
if {$repaired_overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  file delete $reports/congestion.rpt
  global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
  estimate_parasitics -global_routing
  report_stage_timing "final global route"
}

report_clock_skew -include_internal_latency -digits 1
report_wire_length -summary -global_route
write_db $::env(LAYOUT_DIR)/global_route.odb
write_def $::env(LAYOUT_DIR)/global_route.def

# Detailed routing starts only from a clean global route that nearly meets setup.
set overflow [report_entries $reports/congestion.rpt]
set setup_slack [sta::worst_slack -max]
puts [format "route: %d overflow regions, worst setup slack %.1f ps at global route" $overflow $setup_slack]
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  error "global route overflows in $overflow regions, see $reports/congestion.rpt"
}
if {$setup_slack < $::env(ROUTE_SLACK_LIMIT)} {
  error "setup slack [format %.1f $setup_slack] ps at global route is below $::env(ROUTE_SLACK_LIMIT) ps"
}

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
set violations 0
if {[file exists $reports/drc.rpt]} {
  set violations [report_entries $reports/drc.rpt]
}
puts "route: $violations router violations"
report_vt_causes "route"

write_db $::env(LAYOUT_DIR)/route.odb

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LAYOUT_DIR)/route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(LAYOUT_DIR)/route.spef
}
report_stage_timing "detailed route"
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_clock_arrivals $reports/clock_arrivals.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/hold.rpt
report_wire_length -summary -detailed_route
