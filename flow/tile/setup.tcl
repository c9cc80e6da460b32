set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists corner]} { set corner SS }
set netlist [expr {[info exists ::env(TILE_NETLIST)] ? $::env(TILE_NETLIST) : "build/rde_tile/synth/synth.v"}]
set layout [expr {[info exists ::env(TILE_LAYOUT)] ? $::env(TILE_LAYOUT) : "build/rde_tile/layout"}]

set_thread_count 4

# LIBERTY
# The first release of each group, as in the platform: a later SIMPLE RVT FF file lacks the XOR arcs from A.
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}
# The SRAM models have a typical view only, which serves every corner.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# CELL LIST
set dont_use_file [open build/cells/dont_use_cells.txt]
set dont_use [get_lib_cells -quiet [split [string trim [read $dont_use_file]]]]
close $dont_use_file
set_dont_use $dont_use
# Clock inverters stay for the clock tree, as in synthesis.
set_dont_use [get_lib_cells */CKINVDC*]
