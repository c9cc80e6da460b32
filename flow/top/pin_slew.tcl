# Slew at the tile instances' inputs at SS on the final top: the core-link
# inputs behind the port buffers and the tile clock pins. The figures back the
# slews that the view read-back check gives the tile's ports
# (doc/integration.rst, Tile timing views). The constraints are read whole, driving
# cells included, with the extracted wires of the top's SS view session.
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                 SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ SS] $group]
  }
}
read_liberty $::env(TILE_LIB)
set_thread_count $::env(THREADS)
read_db $::env(LAYOUT_DIR)/final.odb
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# $pattern: tile instance pins; prints count, range and 5 ps bins, and
# fails where no pin matches or a pin has no slew.
proc slew_figures {label pattern} {
  set rows {}
  foreach pin [get_pins -quiet $pattern] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { error "pin_slew: no slew at [get_full_name $pin]" }
    lappend rows [list $slew [get_full_name $pin]]
  }
  if {[llength $rows] == 0} { error "pin_slew: no pin matches $pattern" }
  set rows [lsort -real -index 0 $rows]
  puts [format "pin_slew %s: %d pins, %.1f to %.1f ps (lowest %s, highest %s)" $label [llength $rows] \
    [lindex $rows 0 0] [lindex $rows end 0] [lindex $rows 0 1] [lindex $rows end 1]]
  set bins [dict create]
  foreach row $rows { dict incr bins [expr {int([lindex $row 0] / 5.0) * 5}] }
  foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "pin_slew %s: %2d to %2d ps: %d" $label $bin [expr {$bin + 5}] [dict get $bins $bin]]
  }
}
slew_figures core_inputs {u_tile*/core_*}
slew_figures clock {u_tile*/clk_core}
