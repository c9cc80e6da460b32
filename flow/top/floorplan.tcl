read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
source [file dirname [info script]]/libraries.tcl

read_verilog $::env(TOP_NETLIST)
link_design birzai_rde
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TILES BY QUERY
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_tile([0-5])$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] != 6} {
  error "expected u_tile0 to u_tile5, found [lsort [dict keys $tiles]]"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# OUTLINE
# Tile origins step on 0.432 um, the common multiple of the site width and the
# M5 track pitch, so that pins above a tile's M5 pins sit on top-level tracks.
set x_grid 0.432
set row_height 0.27
set channel_target $::env(TILE_CHANNEL)
set tile_pitch [expr {ceil(($tile_width + $channel_target) / $x_grid - 1e-6) * $x_grid}]
set channel [expr {$tile_pitch - $tile_width}]
if {$channel > 12.0} {
  error "channel between tiles is [format %.3f $channel] um, above 12 um"
}
# PORT BANDS
# Rows between each tile's outer edge and the die edge hold the core ports'
# buffers. The band is a whole number of 2.16 um steps, the common multiple
# of the row height and the M4 pitch, so the tiles keep their place on the
# rows and the M2 and M4 tracks.
set port_band $::env(PORT_BAND)
if {abs($port_band / 2.16 - round($port_band / 2.16)) > 1e-6} {
  error "port band of $port_band um is not a multiple of 2.16 um"
}

set die_width [expr {2 * $tile_pitch + $tile_width}]
set die_height [expr {ceil((2 * $tile_height + $::env(SPINE_HEIGHT)) / $row_height - 1e-6) * $row_height + 2 * $port_band}]
set spine_low [expr {$port_band + $tile_height}]
set spine_high [expr {$die_height - $port_band - $tile_height}]
puts [format "floorplan: tile %.3f x %.3f, channel %.3f, spine %.3f, port bands %.3f, die %.3f x %.3f" \
  $tile_width $tile_height $channel [expr {$spine_high - $spine_low}] $port_band $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# TILE PLACEMENT
# North row west to east, then the south row mirrored so that every tile's outer
# edge faces a port band at the die edge and its inner edge faces the spine.
dict for {index inst} $tiles {
  set column [expr {$index % 3}]
  set x [expr {$column * $tile_pitch}]
  if {$index < 3} {
    set y [expr {$die_height - $port_band - $tile_height}]
    set orient R0
  } else {
    set y $port_band
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Channel sides get half a channel each, so no row piece survives between tiles.
set halo_side [expr {$channel / 2.0}]
set halo_inner $::env(TILE_HALO)
cut_rows -halo_width_x $halo_side -halo_width_y $halo_inner -row_min_width 20

set die [$block getDieArea]
dict for {index inst} $tiles {
  set box [$inst getBBox]
  set x0 [expr {max([$die xMin], [$box xMin] - round($halo_side * $dbu))}]
  set x1 [expr {min([$die xMax], [$box xMax] + round($halo_side * $dbu))}]
  if {$index < 3} {
    set y0 [expr {[$box yMin] - round($halo_inner * $dbu)}]
    set y1 [$box yMax]
  } else {
    set y0 [$box yMin]
    set y1 [expr {[$box yMax] + round($halo_inner * $dbu)}]
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1

  # A halo is kept in the master's frame, so a mirrored tile swaps bottom and top.
  set below [expr {[$box yMin] - $y0}]
  set above [expr {$y1 - [$box yMax]}]
  if {$index >= 3} {
    lassign [list $above $below] below above
  }
  dict set keepouts $index [list [expr {[$box xMin] - $x0}] $below [expr {$x1 - [$box xMax]}] $above]
}

# CORE LINK PINS
# Each core port stands on the die edge straight over the tile pin that it
# feeds, on the same layer, with its buffer in the band between.
proc pin_layer {mterm} {
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        return $layer
      }
    }
  }
  error "no routing shape on [$mterm getName]"
}

# A port no deeper than the tile pin, whose width it takes too.
set core_ports 0
dict for {index inst} $tiles {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![string match core_* [$mterm getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "u_tile$index/[$mterm getName] has no net"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "u_tile$index/[$mterm getName] reaches [llength $bterms] ports"
    }
    set port [[lindex $bterms 0] getName]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
    # An even number of database units, so that the port stays centred on its place.
    set pin_depth [expr {double(([$box yMax] - [$box yMin]) / 2 * 2) / $dbu}]
    if {$index < 3} {
      set y [expr {$die_height - $pin_depth / 2.0}]
    } else {
      set y [expr {$pin_depth / 2.0}]
    }
    place_pin -pin_name $port -layer [[pin_layer $mterm] getName] \
      -location [list $x $y] -pin_size [list $width $pin_depth]
    incr core_ports
  }
}
puts "floorplan: $core_ports core link ports over their tile pins, on the die edge"

# WEST AND EAST PINS
# The core clock enters at the spine's centre line, where its trunk starts.
# It stands on the M4 track nearest the centre line: the router could not
# reach a port between two tracks.
set spine_middle [expr {($spine_low + $spine_high) / 2.0}]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set clock_track [lindex $m4_tracks 0]
foreach track $m4_tracks {
  if {abs($track - $spine_middle * $dbu) < abs($clock_track - $spine_middle * $dbu)} {
    set clock_track $track
  }
}
place_pin -pin_name clk_core -layer M4 -location [list 0.15 [expr {double($clock_track) / $dbu}]] -pin_size {0.3 0.024}

set west {}
set east {}
set other {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    continue
  }
  if {[regexp {^(row_start_|disp_|ahb_|clk_|rst_)} $name]} {
    lappend west $name
  } elseif {[regexp {^(scan_|test_mode)} $name]} {
    lappend east $name
  } else {
    lappend other $name
  }
}
if {[llength $other] > 0} {
  error "ports without a side: [lrange $other 0 9]"
}
set edge_low [expr {$spine_low + $halo_inner}]
set edge_high [expr {$spine_high - $halo_inner}]
set_io_pin_constraint -pin_names $west -region left:$edge_low-$edge_high
set_io_pin_constraint -pin_names $east -region right:$edge_low-$edge_high
# The side ports keep to M4: the grid's M6 straps, laid after this, ran
# through ports on M6 at the edges and shorted them to VSS.
place_pins -hor_layers {M4} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_side -halo_width_y $halo_inner -row_min_width 20

# Halos go in after the taps because the row cutter takes an instance's halo
# in place of its own margins and then leaves the rows on the inner edge.
dict for {index inst} $tiles {
  odb::dbBox_create $inst {*}[dict get $keepouts $index]
}

write_db $::env(LAYOUT_DIR)/floorplan.odb
write_def $::env(LAYOUT_DIR)/floorplan.def
