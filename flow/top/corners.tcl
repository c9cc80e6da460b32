set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/long_nets.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clocks.tcl

# SS AND FF LIBERTY
# Setup is judged at SS and hold at FF, so both corners are loaded from the
# clock tree on and every repair sees both. A session may load one corner
# alone (LOAD_CORNERS), as sign-off does: with both loaded, the port budgets
# count from a register that is nearest the mean at both corners.
set load_corners [expr {[info exists ::env(LOAD_CORNERS)] ? [string tolower $::env(LOAD_CORNERS)] : {ss ff}}]
define_corners {*}$load_corners
foreach corner $load_corners {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $tag] $group]
    }
  }
}
if {"ss" in $load_corners} {
  read_liberty -corner ss $::env(TILE_TREE_LIB_SLOW)
}
if {"ff" in $load_corners} {
  read_liberty -corner ff $::env(TILE_TREE_LIB_FAST)
}

set_thread_count $::env(THREADS)

# CELL LIST
# The list also names the SRAM flavour, which is not loaded.
# SLVT buffers, inverters and delay cells are barred as well, so that repairs
# after placement buffer in LVT and RVT, and SLVT comes only from sizing logic
# cells on paths that need it. With them free, repair buffers and repeaters
# made 15,800 of the routed top's 22,000 SLVT cells (34.5% against 25%).
proc bar_listed_cells {} {
  set handle [open $::env(CELLS_DIR)/dont_use_cells.txt]
  set_dont_use [get_lib_cells -quiet [split [string trim [read $handle]] "\n"]]
  close $handle
  set_dont_use [get_lib_cells -quiet {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}]
}

# STAGE SET-UP
# Reads a checkpoint with the constraints as they stand once the tree is built.
proc open_stage {checkpoint {sdc ""}} {
  read_db $::env(LAYOUT_DIR)/$checkpoint.odb
  set ::clock_tree_built 1
  read_sdc [expr {$sdc eq "" ? $::env(TOP_SDC) : $sdc}]
  source $::platform/setRC.tcl
  if {[info exists ::env(TOP_WIRES_TCL)]} { source $::env(TOP_WIRES_TCL) }
  set_wire_rc -clock -layer M6
  bar_listed_cells
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTE_ADJUSTMENT)
  keep_long_nets_high
}

# HOLD REPAIR
# Hold is padded with the unit-drive buffer alone, so every other buffer is
# barred for the repair, and the cell list is applied again after it.
proc repair_hold {margin} {
  set others {}
  foreach cell [get_lib_cells */BUF*] {
    if {[get_property $cell name] ne "BUFx2_ASAP7_75t_R"} {
      lappend others $cell
    }
  }
  set_dont_use $others
  repair_timing -hold -hold_margin $margin
  unset_dont_use $others
  bar_listed_cells
}

# CLOCK FIGURES
# Late clock arrival (SS) at every register clock pin and at each tile's clock
# pin, written one pin a line, with a summary for each clock.
proc report_clock_arrivals {file} {
  set out [open $file w]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals $arrival
      puts $out [format "%-10s %8.1f  %s" $name $arrival [get_full_name $pin]]
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock %s: %d register pins, arrival %.1f to %.1f ps, mean %.1f, spread %.1f" \
      $name [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  foreach pin [get_pins u_tile*/clk_core] {
    set arrival [get_property $pin arrival_max_rise]
    puts $out [format "%-10s %8.1f  %s" tile $arrival [get_full_name $pin]]
    puts [format "clock at %s: %.1f ps" [get_full_name $pin] $arrival]
  }
  close $out
}


# TEST PIN TREES
# The nets of the scan_en and test_mode trees, through their buffers and
# inverters.
proc test_tree_nets {} {
  set tree {}
  set nets [get_nets -of_objects [get_ports {scan_en test_mode}]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [[get_cells -of_objects $pin] liberty_cell]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
      }
    }
  }
  return $tree
}

# Nets over their slew limit that no timed path needs: their pins' setup
# slack exceeds 100 ps, as on the tie-offs of tile_id and of the tokens'
# unused bits, which reach across the spine from their tie cells.
proc slow_nets_off_paths {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach {all pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set found [get_pins -quiet $pin]
    if {[llength $found] == 0} {
      set found [get_ports -quiet $pin]
    }
    if {[llength $found] == 0} {
      error "no pin $pin of the slew report"
    }
    set slack [get_property $found slack_max]
    if {$slack ne "INF" && $slack < 100.0} {
      continue
    }
    set net [get_nets -of_objects $found]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Repairs the slews of the test pins' trees and of the slow nets off the
# timed paths with every other net held (a hook in the tools folder). Left
# free, a repair of the whole design put two BUFx2 on a clock gate's enable
# in the reorder buffer, which then missed setup by 79.3 ps at sign-off, and
# in the shift stage it sized a crossbar link's BUFx12f down to BUFx2 behind
# a new buffer, 74 ps on the link, unseen since the shift mode's clock
# leaves 2.4 ns of setup slack there.
proc repair_test_trees {stage} {
  set free [concat [test_tree_nets] [slow_nets_off_paths]]
  set held {}
  foreach net [get_nets *] {
    if {$net ni $free} {
      lappend held $net
    }
  }
  set_dont_touch $held
  puts "$stage: [llength $free] nets of the test pins' trees and off the timed paths free, [llength $held] held"
  source $::env(TOP_ECO_DESIGN_TCL)
  unset_dont_touch $held
}
