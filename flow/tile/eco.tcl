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

# DATA INPUT HOLD
# Moving flops between clock leaves can take a scan path inside the tile
# below hold: after the slew rounds sign-off read -1.2 ps at FF from
# g_entry[1].data[226] to g_entry[0].data[226]/SI, where this session read
# +1.0 ps. Every SI pin below SI_HOLD_MARGIN in this session's reading gets a
# unit buffer. Every other cell is locked while the buffers are legalized,
# so that only the new buffers move and only the padded nets are routed
# again; the same step with free legalization (ab7c6ea) moved cells across the
# tile, and its detailed route rewired them.
# A pin short by more than one buffer's delay gets another in the next
# round, up to three.
set padded_all 0
for {set pad_round 1} {$pad_round <= 3} {incr pad_round} {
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
  # Other data inputs get REG_HOLD_MARGIN: the hold repair above runs only
  # below its floor, and sign-off read -1.8 ps of hold at an inner register's
  # D pin where this session's worst was -0.8 ps.
  foreach pin [get_pins -quiet */D] {
    set hold [get_property $pin slack_min]
    if {$hold >= max($::env(PORT_HOLD_MARGIN), $::env(REG_HOLD_MARGIN))} {
      continue
    }
    set start [get_property [find_timing_paths -to $pin -path_delay min] startpoint]
    set margin [expr {[llength [get_ports -quiet [get_full_name $start]]] ? $::env(PORT_HOLD_MARGIN) : $::env(REG_HOLD_MARGIN)}]
    if {$hold >= $margin} {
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
    # Each buffer starts beside its pin, out of the region that it takes from
    # its driver, so that legalization puts it on the nearest free site there:
    # held in the port registers' band at the outer edge, one drove 18.8 fF,
    # 90 ps at SS, to a write buffer flop on a path that then missed setup by
    # 18.7 ps at sign-off.
    set block [ord::get_db_block]
    foreach pin $padded {
      puts [format "eco: %s at %.2f ps of hold gets a unit buffer" [get_full_name $pin] [get_property $pin slack_min]]
      set iterm [$block findITerm [get_full_name $pin]]
      lassign [$iterm getAvgXY] ok x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name hold_scan -net_name hold_scan
      set buffer [[[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput] getInst]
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
    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -verbose 0
    extracted_figures $layout/eco.spef
  }
  if {[llength $padded] == 0} {
    break
  }
  incr padded_all [llength $padded]
}
puts "eco: $padded_all data inputs padded for hold"


write_db $layout/eco.odb

# REPORTS
report_checks -path_delay max -group_path_count 5 -corner ss -digits 1
report_checks -path_delay min -group_path_count 5 -corner ff -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_figures eco
