# REGISTERS AND CLOCK GATES
proc register_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == true"] -filter "is_clock == true"] {
    if {![string match u_tile* [get_full_name $pin]] && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
        && "clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# DELAY AHEAD OF A CLOCK PIN
# Buffers go in ahead of the pin, one at a time, until the mean arrival at SS
# of the pins that it clocks reaches the target, and the last buffer's size,
# or its removal, then takes it closest. Wires are estimated as
# ::delay_estimate says.
set delay_buffers {}
set delay_estimate -placement
proc delay_pin {input pins target label x y} {
  set buffers {}
  set load $input
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics $::delay_estimate
    set early [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
    if {$early >= $target} {
      break
    }
    set before_last $early
    set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $load \
      -location [list [expr {$x + $round * 1.0}] $y] -buffer_name ${label}_delay -net_name ${label}_delay]
    lappend buffers $delay
    set load [get_pins -of_objects $delay -filter "direction == input"]
  }
  if {[llength $buffers] > 0} {
    set last [lindex $buffers end]
    set best_cell BUFx4_ASAP7_75t_L
    set best_error [expr {abs($early - $target)}]
    foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
      replace_cell $last $cell
      estimate_parasitics $::delay_estimate
      set error [expr {abs([mean [lmap pin $pins {get_property $pin arrival_max_rise}]] - $target)}]
      if {$error < $best_error} {
        set best_cell $cell
        set best_error $error
      }
    }
    replace_cell $last $best_cell
    if {abs($before_last - $target) < $best_error} {
      remove_buffers [list $last]
      set buffers [lrange $buffers 0 end-1]
    }
  }
  lappend ::delay_buffers {*}$buffers
  estimate_parasitics $::delay_estimate
  return $buffers
}

# REGISTER BRANCH AGAINST THE TILE FLOPS
# The target of the registers' mean late arrival at SS is REGISTER_OFFSET
# after the tile flops' late arrival, which is the tile pins' late arrival
# plus the views' longest clock tree path (doc/constraints.rst, Core links).
# The mean of the views' shortest and longest paths mixes the early and the
# late derate, and put the top's registers 16 ps ahead of the reference at SS
# on the routed top of f7c4c9f.
proc register_target {} {
  source $::env(TILE_TREE_TCL)
  set tile_tree $tile_tree_max
  set pins [mean [lmap pin [get_pins u_tile*/clk_core] {get_property $pin arrival_max_rise}]]
  return [expr {$pins + $tile_tree + $::env(REGISTER_OFFSET)}]
}

# The first cell of the registers' branch, which the clock port drives.
proc register_branch_head {} {
  set heads {}
  foreach iterm [[[[ord::get_db_block] findBTerm clk_core] getNet] getITerms] {
    if {[regexp {^clk_core_registers_(delay|root)} [[$iterm getInst] getName]]} {
      lappend heads [$iterm getInst]
    }
  }
  if {[llength $heads] != 1} {
    error "clock port drives [llength $heads] heads of the registers' branch"
  }
  return [lindex $heads 0]
}

# Buffers go in at the head of the branch, or delay buffers come out of it
# one at a time while that takes the registers closer to the target.
proc calibrate_registers {tolerance} {
  set pins [register_pins]
  estimate_parasitics $::delay_estimate
  set target [register_target]
  set before [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set added 0
  set removed 0
  if {$before < $target - $tolerance} {
    set head [register_branch_head]
    set box [$head getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    unset_dont_touch [get_cells [$head getName]]
    set added [llength [delay_pin [get_pins [$head getName]/A] $pins $target clk_core_registers \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 0.5}]]]
    set_dont_touch [get_cells [$head getName]]
  }
  while {$added == 0 && [mean [lmap pin $pins {get_property $pin arrival_max_rise}]] > $target + $tolerance} {
    set head [register_branch_head]
    if {![string match clk_core_registers_delay* [$head getName]]} {
      break
    }
    set now [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
    set step [expr {[get_property [get_pins [$head getName]/Y] arrival_max_rise] - [get_property [get_pins [$head getName]/A] arrival_max_rise]}]
    if {abs($now - $step - $target) >= abs($now - $target)} {
      break
    }
    # remove_buffers keeps a buffer of the clock, so its loads move to its
    # input net by hand.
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
    $head setDoNotTouch 0
    odb::dbInst_destroy $head
    odb::dbNet_destroy $output
    estimate_parasitics $::delay_estimate
    incr removed
  }
  # A buffer moves the mean by 15 to 25 ps, so the head of the branch then
  # takes the size that brings it closest.
  set head [register_branch_head]
  set now [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
  if {abs($now - $target) > $tolerance && [string match clk_core_registers_delay* [$head getName]]} {
    set cell [get_cells [$head getName]]
    set best_cell [get_property [get_lib_cells -of_objects $cell] name]
    set best_error [expr {abs($now - $target)}]
    unset_dont_touch $cell
    foreach size {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
      replace_cell $cell $size
      estimate_parasitics $::delay_estimate
      set error [expr {abs([mean [lmap pin $pins {get_property $pin arrival_max_rise}]] - $target)}]
      if {$error < $best_error} {
        set best_cell $size
        set best_error $error
      }
    }
    replace_cell $cell $best_cell
    set_dont_touch $cell
    estimate_parasitics $::delay_estimate
  }
  foreach delay $::delay_buffers {
    set_dont_touch $delay
  }
  set after [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [list $before $after $target $added $removed]
}

# CLOCK GATES AND THEIR REGISTERS
# The register clock pins behind a clock gate, through the buffers of its tree.
proc gate_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Per clock gate: its registers, the late arrival (SS) at its clock pin and
# at its registers, and the distance from the gate to their centre.
proc report_gate_table {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file w]
  puts $out [format "%-48s %5s %8s %8s %8s %8s %8s %8s" gate registers pin mean min max lead distance]
  foreach gate [clock_gates] {
    set registers [gate_registers $gate]
    if {[llength $registers] == 0} {
      continue
    }
    set arrivals {}
    set x 0.0
    set y 0.0
    foreach iterm $registers {
      lappend arrivals [get_property [get_pins [$iterm getName]] arrival_max_rise]
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $registers]
    set box [$gate getBBox]
    set distance [expr {(abs($x / $count - ([$box xMin] + [$box xMax]) / 2.0) + abs($y / $count - ([$box yMin] + [$box yMax]) / 2.0)) / $dbu}]
    set pin [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    puts $out [format "%-48s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" [string map {\\ ""} [$gate getName]] $count $pin $mean \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$mean - $pin}] $distance]
  }
  close $out
}
