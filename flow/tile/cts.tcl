source flow/tile/corners.tcl
read_db $layout/place.odb
source $platform/setRC.tcl
# The platform's clock wire value (51 ohm/um) is that of the lower layers, and the tree runs on M5.
set_wire_rc -clock -layer M5
read_sdc constraints/rde_tile.func.sdc

set block [ord::get_db_block]
if {[info exists ::env(PRE_CTS_TCL)]} { source $::env(PRE_CTS_TCL) }

# PORT BUFFERS
# Every switching port gets a buffer of its own at its pin.
buffer_ports -inputs -outputs
detailed_placement

# SRAM CLOCKS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# ahead of the flops. They come off the clock now and hang on the register
# tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# CLOCK TREE
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$cts_args

# Each SRAM takes the nearest leaf net that no clock gate stands ahead of, and
# that an even number of inverters (none, as the tree is built) feeds.
proc free_running {net} {
  set inversions 0
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return 0 }
    if {![string match BUF* [[$driver getMaster] getName]]} { incr inversions }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} { return 0 }
  }
  expr {$inversions % 2 == 0}
}

proc leaf_nets {} {
  set found {}
  foreach net [$::block getNets] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} { incr flops }
    }
    if {$driver ne "" && $flops > 0 && [string match BUF* [[[$driver getInst] getMaster] getName]] && [free_running $net]} {
      lappend found $net $driver
    }
  }
  return $found
}
set leaves [leaf_nets]
foreach sram $srams {
  lassign [[$sram findITerm clk] getAvgXY] ok x y
  set best ""
  set best_distance 1e18
  foreach {net driver} $leaves {
    lassign [$driver getAvgXY] ok dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  [$sram findITerm clk] connect $best
  puts [format "cts: %s clocked from %s, %.1f um away" [$sram getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# PORT BUDGETS
# The port delays count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc constraints/rde_tile.func.sdc

# TIMING REPAIR
estimate_parasitics -placement
# The held test pins are freed for this repair, or their nets would count
# as constants and keep their slew, which sign-off judges in every mode.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 10 {*}$repair_design_args
read_sdc constraints/rde_tile.func.sdc
repair_timing -setup -setup_margin 10

# Every input has a least delay of 0 from the mean arrival, so most port
# registers need padding at FF.
repair_hold_unit_drive
detailed_placement
check_placement -verbose

write_db $layout/cts.odb

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -corner ss -digits 1
report_checks -path_delay min -group_path_count 5 -corner ff -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_figures cts
