# SLVT BY CAUSE
# Logic cells by flavour, the SLVT ones split by the name prefix that the
# repairs give their cells; synthesized cells keep their own names.
proc report_vt_causes {label} {
  set total 0
  set slvt 0
  set causes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP|TIE|DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)} $name]} {
      continue
    }
    incr total
    if {![string match *_ASAP7_75t_SL $name]} {
      continue
    }
    incr slvt
    if {![regexp {^(rebuffer|load_slew|max_cap|max_length|hold|split|clone|gate_clone|remap|wire|input|output|clkbuf|delay)} [$inst getName] -> cause]} {
      set cause synthesized
    }
    set kind [expr {[regexp {^(BUF|INV|HB)} $name] ? "buffer" : "logic"}]
    dict incr causes "$cause $kind"
  }
  puts [format "slvt: %s: %d of %d logic cells (%.1f%%)" $label $slvt $total [expr {$total ? 100.0 * $slvt / $total : 0.0}]]
  foreach key [lsort [dict keys $causes]] {
    puts [format "slvt: %s: %-24s %6d" $label $key [dict get $causes $key]]
  }
}
