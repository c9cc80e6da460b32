# This session loads the slow corner alone, so that the port budgets count
# from its own mean arrival, as in sign-off.
set ::env(LOAD_CORNERS) ss
source [file dirname [info script]]/corners.tcl
open_stage route

# The port budgets count from the register nearest the clock's mean arrival
# when the constraints are read (at_mean_arrival), so they are read again
# once the extracted wires are in, as sign-off reads them.
proc setup_at_ss {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner ss $spef
  read_sdc $::env(TOP_SDC)
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# CORE PORT BUFFERS
# Each core port's buffer is held as placed in its band (place.tcl), so no
# repair sizes it. A core port whose buffer's output pin has less setup slack
# than PORT_BUFFER_MARGIN (ps) at SS gets the narrowest LVT buffer that meets
# the margin, or else the one that gains most, on free sites beside it: the
# cell keeps its left edge, or its right one where the free sites lie on
# that side. A buffer with no free sites for a larger size stays.
set port_buffer_cells {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

proc pin_setup_slack {pin} {
  return [get_property $pin slack_max]
}

# Spans (xMin xMax) of the cells standing in each row, by the row's yMin.
proc row_spans {} {
  set spans [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $spans
}

proc span_free {spans inst y x0 x1} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && $x0 >= [$box xMin] && $x1 <= [$box xMax]} {
      if {[dict exists $spans $y]} {
        foreach span [dict get $spans $y] {
          lassign $span a b other
          if {$other ne $inst && $x0 < $b && $x1 > $a} {
            return 0
          }
        }
      }
      return 1
    }
  }
  return 0
}

proc size_core_port_buffers {margin} {
  set block [ord::get_db_block]
  set weak {}
  foreach bterm [$block getBTerms] {
    if {![string match core* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [get_pins [$inst getName]/Y]
    if {[pin_setup_slack $out] < $margin} {
      lappend weak $inst
    }
  }
  if {![llength $weak]} {
    return 0
  }
  set spans [row_spans]
  global_route -start_incremental
  set sized 0
  foreach inst $weak {
    set name [$inst getName]
    set out [get_pins $name/Y]
    set box [$inst getBBox]
    set y [$box yMin]
    set was [[$inst getMaster] getName]
    set before [pin_setup_slack $out]
    set best {}
    set best_slack $before
    foreach cell $::port_buffer_cells {
      set width [[[ord::get_db] findMaster $cell] getWidth]
      set place {}
      if {[span_free $spans $inst $y [$box xMin] [expr {[$box xMin] + $width}]]} {
        set place [$box xMin]
      } elseif {[span_free $spans $inst $y [expr {[$box xMax] - $width}] [$box xMax]]} {
        set place [expr {[$box xMax] - $width}]
      }
      if {$place eq ""} {
        continue
      }
      $inst setDoNotTouch 0
      replace_cell $name $cell
      set slack [pin_setup_slack $out]
      replace_cell $name $was
      $inst setDoNotTouch 1
      if {$slack > $best_slack} {
        set best [list $cell $place]
        set best_slack $slack
      }
      if {$slack >= $margin} {
        break
      }
    }
    if {$best eq ""} {
      puts [format "eco_setup: port buffer %s (%s) at %.1f ps has no larger size that gains and fits" $name $was $before]
      continue
    }
    lassign $best cell place
    $inst setDoNotTouch 0
    replace_cell $name $cell
    $inst setDoNotTouch 1
    $inst setLocation $place $y
    set box [$inst getBBox]
    dict lappend spans $y [list [$box xMin] [$box xMax] $inst]
    puts [format "eco_setup: port buffer %s %s -> %s, %.1f ps -> %.1f ps" $name $was $cell $before $best_slack]
    incr sized
  }
  global_route -end_incremental
  if {$sized} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
  }
  return $sized
}

# SETUP ON THE ROUTED DATABASE
# The port buffers are sized first; the last setup misses are then repaired
# at SS on extracted wires, each round routed again and kept if it gains (a
# hook in the tools folder).
set setup [setup_at_ss $::env(LAYOUT_DIR)/eco_setup.spef]
puts [format "eco_setup: routed database at setup %.1f ps at SS" $setup]
if {[size_core_port_buffers $::env(PORT_BUFFER_MARGIN)] > 0} {
  set setup [setup_at_ss $::env(LAYOUT_DIR)/eco_setup.spef]
  puts [format "eco_setup: setup %.1f ps at SS after sizing the port buffers" $setup]
}
if {$setup < 0.0} {
  source $::env(TOP_ECO_SETUP_TCL)
  set setup [setup_at_ss $::env(LAYOUT_DIR)/eco_setup.spef]
}
write_db $::env(LAYOUT_DIR)/eco_setup.odb
report_vt_causes "setup ECO"
puts [format "eco_setup: setup WNS %.1f ps, TNS %.1f ps at SS" $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
# The final stage compares its own reading with this one.
file mkdir $::env(LAYOUT_DIR)/eco_reports
set handle [open $::env(LAYOUT_DIR)/eco_reports/functional_setup.txt w]
puts $handle [format "%.3f" $setup]
close $handle
report_checks -path_delay max -corner ss -group_path_count 10 -format end -digits 1
