source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/reports.tcl

read_db $::env(LAYOUT_DIR)/scan.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
# WIRE MODEL
# Estimates follow the extraction rules that sign-off extracts with (a hook in
# the tools folder). With the platform's average wire alone, the spine's bus
# wires were priced at half the capacitance that the rules give them.
if {[info exists ::env(TOP_WIRES_TCL)]} { source $::env(TOP_WIRES_TCL) }

# The list also names the SRAM flavour, which is not loaded.
set handle [open $::env(CELLS_DIR)/dont_use_cells.txt]
set_dont_use [get_lib_cells -quiet [split [string trim [read $handle]] "\n"]]
close $handle

set_routing_layers -signal $::env(ROUTING_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SPINE OUTLINE
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_tile([0-5])$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
set spine_low [[[dict get $tiles 3] getBBox] yMax]
set spine_high [[[dict get $tiles 0] getBBox] yMin]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set halo [expr {round($::env(TILE_HALO) * $dbu)}]

proc make_group {name box members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "place: $name holds [llength $members] cells"
}

proc cells_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no cells match $pattern"
  }
  return $found
}

# CROSSBAR ARBITERS
# The link arbiters stand together in the middle of the spine, so that every
# valid to ready round trip is about half the die wide. Only their registers
# keep names after synthesis, and the grant logic follows them.
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set arbiter_box [list [expr {$die_middle - round(20 * $dbu)}] [expr {$spine_middle - round(8 * $dbu)}] \
  [expr {$die_middle + round(20 * $dbu)}] [expr {$spine_middle + round(8 * $dbu)}]]
make_group crossbar_arbiters $arbiter_box [cells_named {^u_crossbar\..*_arbiter\.}]

# CONTROL LOGIC
# The dispatcher, reorder buffer, registers and reset entry are placed freely.
# Held in a 70 um area at the west end between the mux bands, their wires to
# the tiles overflowed the global route on about 2,000 gcell edges along the
# area's east side, and with the placer free to spread them the same netlist
# routes with 2.
set band [expr {round($::env(MUX_BAND) * $dbu)}]

# CROSSBAR MUXES
# The synthesized muxes keep no names, so each one is found from the tile pins
# that it feeds: back from the pin through every cell whose output has that one
# load. Select and grant cells fan out widely and stay with the arbiters.
proc data_cone {iterms} {
  set cone [dict create]
  set frontier {}
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || [[$driver getMaster] isBlock] || [dict exists $cone [$driver getName]]} {
      continue
    }
    if {[[$driver getMaster] isSequential]} {
      continue
    }
    dict set cone [$driver getName] $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  return [dict values $cone]
}

# Each destination tile gets a band of the spine in its own half, beside the
# lane in the middle that holds the arbiters. A band of 16 um packed the muxes
# so tightly that their inputs overflowed the first global route. Every source
# bus reaches the muxes of all six tiles, three in each half: with the bands at
# the tiles' edges, each bus ran down to the south bands and up to the north
# ones at every tile column (by estimate about half of each bus's wire, and
# most of the spine's vertical tracks), so the bands stand at the lane instead,
# and only each mux's one output runs on to its tile's pin. The global route
# after placement then needed 86,000 tracks more than its gcells had, against
# 112,000 with the bands at the edges (both with a 220 um spine; the trials are
# in runs/top-route-3.rst).
set gap [expr {round($::env(MUX_GAP) * $dbu)}]
#
# Each band is cut into slices across the tile's width, and a mux is held to
# the slice above the pin that it feeds. Held only to its band, a mux went to
# the band's end nearest most of its six sources, so the muxes of all tiles
# gathered in wedges at the column boundaries, where the global route then
# overflowed; six slices took its shortfall from 100,644 tracks to 48,643.
set slices $::env(MUX_SLICES)
#
# Each slice is cut again into rows, and a mux goes to the row of its bit's
# index (modulo the row count), which the pins of all tiles share. A source
# net's loads then stand in the same row of every band, at the same distance
# from the centre line in both halves, so that the nets' trunks spread over
# the bands' height instead of meeting at the bands' inner edges. With 16 rows
# the global route after placement was short of 17,337 tracks, against 48,643.
set rows $::env(MUX_ROWS)
dict for {index inst} $tiles {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match bwr_* $name] && ![string match brd_* $name] && ![string match pret_* $name]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "no place for pin $name of u_tile$index"
    }
    set slice [expr {min($slices - 1, max(0, ($x - [$box xMin]) * $slices / $width))}]
    set row 0
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
      set row [expr {$bit % $rows}]
    }
    dict lappend pins [list $slice $row] $iterm
  }
  if {[dict size $pins] == 0} {
    error "no crossbar pins on u_tile$index"
  }
  if {$index < 3} {
    set y0 [expr {$spine_middle + $gap / 2}]
    set y1 [expr {$y0 + $band}]
  } else {
    set y1 [expr {$spine_middle - $gap / 2}]
    set y0 [expr {$y1 - $band}]
  }
  set row_height [expr {($y1 - $y0) / $rows}]
  dict for {key iterms} $pins {
    lassign $key slice row
    set muxes [data_cone $iterms]
    if {[llength $muxes] == 0} {
      continue
    }
    set x0 [expr {[$box xMin] + $slice * $width / $slices}]
    set x1 [expr {[$box xMin] + ($slice + 1) * $width / $slices}]
    if {$index < 3} {
      set r0 [expr {$y0 + $row * $row_height}]
    } else {
      set r0 [expr {$y1 - ($row + 1) * $row_height}]
    }
    make_group muxes_to_tile${index}_${slice}_$row [list $x0 $r0 $x1 [expr {$r0 + $row_height}]] $muxes
  }
}

# SLVT FOR SETUP ALONE
# Port buffers, design-rule repeaters and the first round of setup repair take
# LVT and RVT cells. With every flavour free, SLVT buffers of these kinds made
# 37.8% of the routed top's logic cells (the specification allows 25%).
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells

# PORT BUFFERS
# Every switching port gets a buffer of its own, which placement puts beside
# it: a core port's in the band between the die edge and its tile pin. The
# inputs under case analysis in the functional mode are left out by the
# command and get theirs one by one. The net between a port and its buffer is
# held, so that no repair takes the buffer away. The buffers are LVT and
# held as they are, since they stay fixed in the bands: the RVT cell that
# placement's repairs had swapped in took 57 ps into an output's 10 fF at SS.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $port] -buffer_name ${port}_buffer -net_name ${port}_buffered
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [string match clk_* [$bterm getName]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 || [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    error "port [$bterm getName] meets [llength $iterms] pins with no buffer of its own"
  }
  $net setDoNotTouch 1
  [[lindex $iterms 0] getInst] setDoNotTouch 1
  incr port_buffers
}
puts "place: $port_buffers ports with a buffer of their own"

# GLOBAL PLACEMENT
# The routability model takes the global route's track reserve.
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(PLACE_ADJUSTMENT)
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.8 -density 0.6

# CORE PORT BUFFERS IN THE BANDS
# Each core port's buffer goes straight under its port, and neighbouring
# buffers take the band's rows in turn. Spread by the placer, they stood up
# to several microns from their pins where the pins crowd, and the band's
# few horizontal tracks then overflowed with their jogs.
set band [expr {round($::env(PORT_BAND) * $dbu)}]
set band_rows {north {} south {}}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$die yMax] - $band} {
    dict lappend band_rows north $row
  } elseif {[$box yMax] <= [$die yMin] + $band} {
    dict lappend band_rows south $row
  }
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set core_buffers {north {} south {}}
foreach bterm [$block getBTerms] {
  if {![string match core* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set box [$bterm getBBox]
  set side [expr {[$box yMin] > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
  dict lappend core_buffers $side [list [expr {([$box xMin] + [$box xMax]) / 2}] [[lindex $iterms 0] getInst]]
}
dict for {side buffers} $core_buffers {
  set rows [dict get $band_rows $side]
  if {[llength $rows] == 0} {
    error "no rows in the $side port band"
  }
  set next [dict create]
  set turn 0
  foreach item [lsort -integer -index 0 $buffers] {
    lassign $item x inst
    set row [lindex $rows [expr {$turn % [llength $rows]}]]
    incr turn
    set row_box [$row getBBox]
    set site [$row getSpacing]
    set width [[$inst getMaster] getWidth]
    set origin [$row_box xMin]
    set place [expr {$origin + int(ceil(double($x - $width / 2 - $origin) / $site)) * $site}]
    set row_y [$row_box yMin]
    if {[dict exists $next $row_y]} {
      set place [expr {max($place, [dict get $next $row_y])}]
    }
    set moved 1
    while {$moved} {
      set moved 0
      if {[dict exists $taken $row_y]} {
        foreach span [dict get $taken $row_y] {
          lassign $span x0 x1
          if {$place < $x1 && $place + $width > $x0} {
            set place [expr {$origin + int(ceil(double($x1 - $origin) / $site)) * $site}]
            set moved 1
          }
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED
    dict set next $row_y [expr {$place + $width}]
  }
  puts "place: [llength $buffers] core port buffers in the $side band, over [llength $rows] rows"
}

# SIDE PORT BUFFERS
# Each other port's buffer goes to the row of its port, just inside the die
# edge, and legalization takes it to the nearest free site. The placer had
# put the scan inputs' buffers beside the chains' first flops, up to 320 um
# from their east-edge ports, over nets that no repair may touch, and their
# inputs' slew reached 1.24 ns at SS.
set side_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[string match core* [$bterm getName]] || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![$net isDoNotTouch]} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  if {[$box xMin] < ([$die xMin] + [$die xMax]) / 2} {
    set x [expr {[$die xMin] + round(0.5 * $dbu)}]
  } else {
    set x [expr {[$die xMax] - round(0.5 * $dbu) - $width}]
  }
  $inst setLocation $x [expr {$y - $y % round(0.27 * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend side_buffers $inst
}
puts "place: [llength $side_buffers] side port buffers at their ports"

# LONG SPINE WIRES
source [file dirname [info script]]/long_nets.tcl
keep_long_nets_high

# DESIGN RULES
# The test pins are freed so that the scan enable's tree is built here, with
# a margin for the routed wires. Repaired without them, 29 scan enables of the
# routed top had a slew of 416.5 ps at SS, against the 320 ps limit.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 10 {*}$::env(REPAIR_DESIGN_ARGS)
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
# The port buffers stay where they stand from here on.
dict for {side buffers} $core_buffers {
  foreach item $buffers {
    [lindex $item 1] setPlacementStatus FIRM
  }
}
foreach inst $side_buffers {
  $inst setPlacementStatus FIRM
}

# SETUP REPAIR
# Sizing and buffering of the die crossings, legalized again. SLVT logic cells
# are free only for a second round, on what the first leaves short, and SLVT
# buffers, inverters and delay cells stay barred. Both rounds work to a margin
# (PLACE_SETUP_MARGIN), since the crossbar links between far tiles lose more
# than the placement estimate shows once routed (flow/top.mk).
estimate_parasitics -placement
report_vt_causes "placement before setup repair"
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
report_vt_causes "placement after the first setup round"
unset_dont_use $slvt_cells
set handle [open $::env(CELLS_DIR)/dont_use_cells.txt]
set_dont_use [get_lib_cells -quiet [split [string trim [read $handle]] "\n"]]
close $handle
set_dont_use [get_lib_cells -quiet {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
check_placement
report_vt_causes "placement"

# SUPPLIES
# Every placed cell must sit on both rails.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# TIMING AT SS
estimate_parasitics -placement
set reports $::env(LAYOUT_DIR)/place_reports
file mkdir $reports
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_ends.rpt
report_design_area

# CROSSINGS BETWEEN FAR TILES
# The worst request (port register to bank input register) and return (bank
# response register to landing register) paths between tiles 0 and 5 and between
# tiles 2 and 3, in both directions, pin to pin through the tile views.
set crossings [open $reports/crossings.rpt w]
file delete $reports/crossings_paths.rpt
foreach {source destination} {0 5 5 0 2 3 3 2} {
  foreach {kind out in} {read prd brd write pwr bwr return bret pret} {
    set through_out [get_pins u_tile$source/${out}_*]
    set through_in [get_pins u_tile$destination/${in}_*]
    set paths [find_timing_paths -path_delay max -through $through_out -through $through_in]
    if {[llength $paths] == 0} {
      puts $crossings "crossing $kind u_tile$source -> u_tile$destination: no path"
      continue
    }
    set path [lindex $paths 0]
    puts $crossings [format "crossing %-6s u_tile%d -> u_tile%d  slack %7s  arrival %7s  required %7s  %s -> %s" \
      $kind $source $destination [sta::format_time [$path slack] 1] [sta::format_time [$path data_arrival_time] 1] \
      [sta::format_time [$path data_required_time] 1] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}
# The registered grants into each far tile, and the announcements that
# leave it for the arbiters near the other tiles.
foreach tile {0 2 3 5} {
  foreach {kind pins} {grant {pwr_grant bret_grant} announce {pwr_valid pwr_next_* bret_valid bret_next_*}} {
    set through [get_pins [lmap pin $pins {string cat u_tile$tile/ $pin}]]
    set paths [find_timing_paths -path_delay max -through $through]
    if {[llength $paths] == 0} {
      puts $crossings "$kind u_tile$tile: no path"
      continue
    }
    set path [lindex $paths 0]
    puts $crossings [format "%-8s u_tile%d          slack %7s  arrival %7s  required %7s  %s -> %s" \
      $kind $tile [sta::format_time [$path slack] 1] [sta::format_time [$path data_arrival_time] 1] \
      [sta::format_time [$path data_required_time] 1] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}
close $crossings
foreach {source destination} {0 5 2 3} {
  report_checks -path_delay max -through [get_pins u_tile$source/prd_*] -through [get_pins u_tile$destination/brd_*] \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $reports/crossings_paths.rpt
  report_checks -path_delay max -through [get_pins u_tile$destination/bret_*] -through [get_pins u_tile$source/pret_*] \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $reports/crossings_paths.rpt
}

write_db $::env(LAYOUT_DIR)/place.odb
write_def $::env(LAYOUT_DIR)/placed.def

# FIRST GLOBAL ROUTE
# Only its congestion is kept: the spine height is set from it.
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
