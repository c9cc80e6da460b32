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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/eco_setup.spef
read_spef -corner ss $layout/eco_setup.spef

# CLOCK SLEW
# The clock nets are mended first, so that the setup repair below and the
# hold repair of the next stage see the tree as it stays: run after the
# setup repair, these rounds moved the inner-edge registers' clocks, and
# sign-off read 176 crossbar inputs up to 9.7 ps short of setup where this
# stage had left the tile at -11.1 ps on other ends.
# Sign-off holds every clock pin to 60 ps of slew at TT, a corner that this
# flow does not load. On the tile of 5c3e332 one leaf buffer (BUFx8, 23 gated
# flops of the write buffer) gave 84.6 ps at SS and 74.9 ps at TT, and 32 pins
# were over. The driver of each clock net whose worst pin lies above
# CLOCK_SLEW_SS at SS (the TT limit scaled to SS, flow/layout.mk) takes the
# next buffer size, and the nets are routed again. One size up took that
# leaf to 75.2 ps, so the step repeats.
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
  # A driver split before takes a numbered name for its next half.
  set base $name
  for {set count 2} {[$block findInst $name] ne "NULL"} {incr count} {
    set name $base$count
  }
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
    puts [format "eco_setup: round %d, %s (%s) drives a clock pin at %.1f ps at SS" $round [get_full_name $cell] $master $worst]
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
      puts "eco_setup: [split_clock_net $cell] takes half of the pins of [get_full_name $cell]"
    } else {
      replace_cell $cell $master
    }
    incr resized
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -verbose 0
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $layout/eco_setup.spef
  read_spef -corner ss $layout/eco_setup.spef
}
puts "eco_setup: $resized clock buffers sized up or split for slew"

# SETUP ON THE ROUTED DATABASE
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco_setup: routed database at setup %.1f ps at SS" $setup]
if {$setup < 0.0} {
  source $::env(TILE_ECO_SETUP_TCL)
}

# CORE INPUTS FOR THE TOP
# The top reaches a core pin through its port buffer and a wire in the port
# band, with the flat derates on both sides of the tile's edge, and these
# cost more than the 35 ps by which the tile's 385 ps exceeds the top's
# 350 ps (doc/constraints.rst, Core links): on the top of
# runs/top-route-10.rst the flat check read core4_start_ready at -15.4 ps,
# where the tile alone had +15.4 ps. The core inputs' setup is repaired once
# more with their budget CORE_INPUT_MARGIN larger, and the constraints are
# then read again.
set handle [open constraints/rde_tile.func.sdc]
set sdc_text [read $handle]
close $handle
if {![regexp {set_input_delay \{\*\}\$core_clock -max (\d+) \$core_inputs} $sdc_text -> core_budget]} {
  error "eco_setup: no core input budget in constraints/rde_tile.func.sdc"
}
set core_inputs [get_ports {core_wr_valid core_wr_header[*] core_wr_data[*] core_rd_valid core_rd_addr[*] core_ret_ready core_start_ready core_done_valid core_done_token[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max [expr {$core_budget + $::env(CORE_INPUT_MARGIN)}] $core_inputs
set tightened [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco_setup: %.1f ps at SS with the core inputs' budget at %d ps" $tightened [expr {$core_budget + $::env(CORE_INPUT_MARGIN)}]]
if {$tightened < 0.0} {
  source $::env(TILE_ECO_CORE_TCL)
}
read_sdc constraints/rde_tile.func.sdc
write_db $layout/eco_setup.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/eco_setup.spef
read_spef -corner ss $layout/eco_setup.spef
report_checks -path_delay max -group_path_count 5 -corner ss -digits 1
puts [format "eco_setup: setup WNS %.1f ps, TNS %.1f ps at SS" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
