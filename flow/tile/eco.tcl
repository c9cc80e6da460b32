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

# CLOCK SLEW
# Sign-off holds every clock pin to 60 ps of slew at TT, a corner that this
# flow does not load. On the tile of 5c3e332 one leaf buffer (BUFx8, 23 gated
# flops of the write buffer) gave 84.6 ps at SS and 74.9 ps at TT, and 32 pins
# were over. The driver of each clock net whose worst pin lies above
# CLOCK_SLEW_SS at SS (the TT limit scaled by that leaf's SS to TT ratio, 1.13,
# less 2 ps) takes the next buffer size, and the nets are routed again. One
# size up took that leaf to 75.2 ps, so the step repeats.
set larger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc clock_slew_drivers {} {
  set found {}
  foreach net [get_nets -quiet clknet*] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > $::env(CLOCK_SLEW_SS)} {
      lappend found [list [get_cells -of_objects $driver] $worst]
    }
  }
  return $found
}
# A driver already at the largest size has its net split: a second buffer of
# that size, on the same input net, takes the half of the pins that lies
# furthest along the net's longer side. Sized up to BUFx16f, that leaf still
# gave 70.2 ps, since its 23 flops spread over the cluster. At most four
# rounds.
proc split_clock_net {cell} {
  set block [ord::get_db_block]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set net [get_nets -of_objects $output]
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $iterm $x $y]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -real -index $axis $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set name [string map {. _ [ _ ] _ \\ {}} [get_full_name $cell]]_split
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  set buffer [odb::dbInst_create $block $master $name]
  set x 0
  set y 0
  foreach sink $far {
    incr x [expr {round([lindex $sink 1])}]
    incr y [expr {round([lindex $sink 2])}]
  }
  $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block ${name}_net]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet [get_full_name [get_nets -of_objects $input]]]
  [$buffer findITerm Y] connect $split_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $split_net
  }
  return $name
}
set resized 0
for {set round 1} {$round <= 4} {incr round} {
  set resize {}
  foreach item [clock_slew_drivers] {
    lassign $item cell worst
    set master [get_property $cell ref_name]
    puts [format "eco: round %d, %s (%s) drives a clock pin at %.1f ps at SS" $round [get_full_name $cell] $master $worst]
    if {[dict exists $larger $master]} {
      lappend resize [list $cell [dict get $larger $master]]
    } else {
      lappend resize [list $cell split]
    }
  }
  if {[llength $resize] == 0} {
    break
  }
  global_route -start_incremental
  foreach item $resize {
    lassign $item cell master
    if {$master eq "split"} {
      puts "eco: [split_clock_net $cell] takes half of the pins of [get_full_name $cell]"
    } else {
      replace_cell $cell $master
    }
    incr resized
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -verbose 0
  extracted_figures $layout/eco.spef
}
puts "eco: $resized clock buffers sized up or split for slew"

# DATA INPUT HOLD
# Moving flops between clock leaves can take a scan path inside the tile
# below hold: after the slew rounds sign-off read -1.2 ps at FF from
# g_entry[1].data[226] to g_entry[0].data[226]/SI, where this session read
# +1.0 ps. Every SI pin below SI_HOLD_MARGIN in this session's reading gets a
# unit buffer. Every other cell is locked while the buffers are legalized,
# so that only the new buffers move and only the padded nets are routed
# again; the same step with free legalization (ab7c6ea) moved cells across the
# tile, and its detailed route rewired them.
set padded {}
foreach pin [get_pins -quiet */SI] {
  if {[get_property $pin slack_min] < $::env(SI_HOLD_MARGIN)} {
    lappend padded $pin
  }
}

# Data inputs whose hold path starts at a port count from the register that
# the constraints take as the clock's mean, and sign-off chose another one:
# on the tile of this RTL it read core_rd_addr[24] to prd_req[21] 6.8 ps
# below this session. Such pins get the wider PORT_HOLD_MARGIN, and only
# where setup keeps 30 ps after the buffer.
foreach pin [get_pins -quiet */D] {
  if {[get_property $pin slack_min] >= $::env(PORT_HOLD_MARGIN)} {
    continue
  }
  set start [get_property [find_timing_paths -to $pin -path_delay min] startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]] == 0} {
    continue
  }
  if {[get_property $pin slack_max] < 30.0} {
    puts [format "eco: %s at %.2f ps of hold keeps no room for a buffer" [get_full_name $pin] [get_property $pin slack_min]]
    continue
  }
  lappend padded $pin
}
if {[llength $padded] > 0} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  foreach pin $padded {
    puts [format "eco: %s at %.2f ps of hold gets a unit buffer" [get_full_name $pin] [get_property $pin slack_min]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name hold_scan -net_name hold_scan
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -verbose 0
  extracted_figures $layout/eco.spef
}
puts "eco: [llength $padded] data inputs padded for hold"

write_db $layout/eco.odb

# REPORTS
report_checks -path_delay max -group_path_count 5 -corner ss -digits 1
report_checks -path_delay min -group_path_count 5 -corner ff -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_figures eco
