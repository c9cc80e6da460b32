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
  read_extracted
}

# PORT HOLD AGAINST R
# This session counts the core clock's port budgets from the mean arrival of
# the top's registers, which the tree and route stages hold within 15 ps of
# R (doc/constraints.rst, Core links); a flat reading of the die counts them
# from R. The inputs timed against the core clock are read here with their
# least input delay lowered by PORT_HOLD_TOLERANCE (ps), and each top
# register pin that one of them reaches below the ECO's 2 ps margin gets a
# unit buffer, up to three rounds. The buffers alone are legalized and only
# their nets are routed again, and the constraints are read again after it.
# The reset input's path is also bounded at SS in the functional mode
# (max_delay, constraints/birzai_rde.func.sdc), which the final stage reads,
# so the buffer is the LVT one, which gives more delay at FF for each
# picosecond at SS than the RVT one: on the top of runs/top-route-11.rst the
# RVT buffer took that bound from +33.6 ps to -3.4 ps.
if {![info exists ::core_inputs] || ![info exists ::core_clock]} {
  error "eco_shift: the shift constraints name no core_inputs or core_clock"
}
proc early_port_pins {} {
  set_input_delay {*}$::core_clock -min [expr {-$::env(PORT_HOLD_TOLERANCE)}] $::core_inputs
  set pins [dict create]
  foreach port $::core_inputs {
    if {[get_full_name $port] in {scan_en test_mode}} {
      continue
    }
    foreach path [find_timing_paths -path_delay min -from $port -group_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[get_property $path slack] < 2.0 && ![string match u_tile* $name] && ![dict exists $pins $name]} {
        puts [format "eco_shift: %s to %s at %.2f ps of hold with the input %d ps early" [get_full_name $port] \
          $name [get_property $path slack] $::env(PORT_HOLD_TOLERANCE)]
        dict set pins $name $pin
      }
    }
  }
  return $pins
}
set block [ord::get_db_block]
for {set pad_round 1} {$pad_round <= 3} {incr pad_round} {
  set pins [early_port_pins]
  if {![dict size $pins]} {
    break
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  dict for {name pin} $pins {
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] ok x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name hold_port -net_name hold_port
    set buffer [[[[$block findITerm $name] getNet] getFirstOutput] getInst]
    if {[$buffer getRegion] ne "NULL"} {
      [$buffer getRegion] removeInst $buffer
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
  read_sdc $::env(TOP_SHIFT_SDC)
  read_extracted
  puts "eco_shift: port hold round $pad_round padded [dict size $pins] pins"
}
read_sdc $::env(TOP_SHIFT_SDC)
read_extracted
puts [format "eco_shift: hold WNS %.1f ps in shift" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -corner ff -group_path_count 5 -format end -digits 1

write_db $::env(LAYOUT_DIR)/eco_shift.odb
report_vt_causes "shift ECO"
