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

# Setup repair took the buffer off a few input ports, so the net between each
# port and its buffer is held as it is.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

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

# Each SRAM gets a clock buffer of its own beside its pin, fed from the net
# that drives the leaf buffers nearest to it. An SRAM clock pin takes 25 fF,
# so two of them on a leaf net arrived about 80 ps after the flops. The net
# must have no clock gate ahead of it, and an even number of inverters (none,
# as the tree is built).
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

# Nets one level above the leaves, each with the input pins of its leaf buffers.
proc leaf_parents {} {
  set found [dict create]
  foreach net [$::block getNets] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} { incr flops }
    }
    if {$driver eq "" || !$flops || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set input [[$driver getInst] findITerm A]
    set parent [$input getNet]
    if {$parent eq "NULL" || ![free_running $parent]} continue
    dict lappend found $parent $input
  }
  return $found
}

set parents [leaf_parents]
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set clearance [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] ok x y
  set best ""
  set best_distance 1e18
  dict for {net inputs} $parents {
    foreach input $inputs {
      lassign [$input getAvgXY] ok input_x input_y
      set distance [expr {abs($input_x - $x) + abs($input_y - $y)}]
      if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
  }
  # The buffer stands in the rows beside the SRAM's pin edge, and legalization moves it onto a site.
  set name [string map {. _ [ _ ] _ \\ {}} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set sram_box [$sram getBBox]
  if {$x > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    $buffer setLocation [expr {$x + $clearance}] $y
  } else {
    $buffer setLocation [expr {$x - $clearance - [$sram_buffer getWidth]}] $y
  }
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block clknet_sram_$name]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  puts [format "cts: %s clocked through %s from %s, %.1f um away" [$sram getName] [$buffer getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement

# PORT BUDGETS
# The port delays count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc constraints/rde_tile.func.sdc
if {[info exists ::env(POST_CTS_TCL)]} { source $::env(POST_CTS_TCL) }

# TIMING REPAIR
estimate_parasitics -placement
# The held test pins are freed for this repair, or their nets would count
# as constants and keep their slew, which sign-off judges in every mode.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 10 {*}$repair_design_args
read_sdc constraints/rde_tile.func.sdc
repair_timing -setup -setup_margin 10

# CORE INPUT PADDING ON THE BRANCHES
# The core links' least input delay lies before the mean arrival, so their
# short paths need padding at FF. Padded at the endpoints, it also lay on
# paths that other inputs share: the write buffer's count flops took six
# hold buffers (137 ps at SS) that every pwr_grant path to them then
# crossed. The padding goes on each core input's own branch instead: the
# loads of the port buffer's net that are short of hold go behind a unit
# buffer, one more a round, while their setup keeps room for it. The repair
# of the endpoints after it pads only what is left.
proc pad_core_branches {margin keep rounds} {
  set tips {}
  foreach port [get_ports -filter "direction == input" core_*] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] != 1} {
      continue
    }
    set buffer [get_cells -of_objects [lindex $loads 0]]
    lappend tips [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  }
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set groups {}
    foreach net $tips {
      set short {}
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin slack_min] < $margin && [get_property $pin slack_max] > $keep} {
          lappend short $pin
        }
      }
      if {[llength $short] > 0} {
        lappend groups $short
      }
    }
    if {[llength $groups] == 0} {
      break
    }
    set tips {}
    foreach short $groups {
      # The buffer stands at its loads' centre, so that the chain ends beside
      # the loads and the port buffer drives the long wire. It leaves the
      # port registers' region that it takes from its driver: held there,
      # 3,050 of 3,664 such buffers stood in the band at the outer edge, and
      # the last of a chain drove the wire to a write buffer flop (61 ps).
      set x 0
      set y 0
      foreach pin $short {
        lassign [[$::block findITerm [get_full_name $pin]] getAvgXY] ok pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $short -buffer_name core_pad -net_name core_pad
      set net [get_nets -of_objects [lindex $short 0]]
      set buffer [[[$::block findNet [get_full_name $net]] getFirstOutput] getInst]
      if {[$buffer getRegion] ne "NULL"} {
        [$buffer getRegion] removeInst $buffer
      }
      $buffer setLocation [expr {round($x / [llength $short])}] [expr {round($y / [llength $short])}]
      lappend tips $net
    }
    incr inserted [llength $groups]
    estimate_parasitics -placement
    puts [format "cts: branch padding round %d, %d buffers, hold %.1f ps" $round [llength $groups] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
  puts "cts: $inserted unit buffers on the core inputs' branches"
}
# A unit buffer takes about 10 ps at FF, and the deepest branch needs about
# 110 ps: after 10 rounds 317 branches were still short, and the tiles of
# runs/top-route-10.rst end after 12.
pad_core_branches $::env(CORE_PAD_MARGIN) $::env(CORE_PAD_KEEP) 16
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
