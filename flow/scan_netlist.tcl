read_db $::env(SCAN_DB)

# Physical-only cells (taps, fill, decaps) have no logic to simulate.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[llength [$master getMTerms]] <= 2 && ![$master isBlock]} {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
      }
      if {!$signal} { lappend physical [$master getName] }
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
