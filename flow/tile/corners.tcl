set platform $::env(FLOW_HOME)/platforms/asap7
set layout [expr {[info exists ::env(TILE_LAYOUT)] ? $::env(TILE_LAYOUT) : "build/rde_tile/layout"}]

set_thread_count 4

# LIBERTY
# Setup is repaired at SS and hold at FF in the same session. Each group takes
# the platform's first release: the later SIMPLE RVT FF file lacks the
# XOR and XNOR arcs from A.
# A session may load one corner alone (LOAD_CORNERS), as sign-off does: with
# both loaded, the port budgets count from a register that is nearest the
# mean at both corners, and not from the mean of either.
set load_corners [expr {[info exists ::env(LOAD_CORNERS)] ? $::env(LOAD_CORNERS) : {SS FF}}]
define_corners {*}[string tolower $load_corners]
foreach corner $load_corners {
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner [string tolower $corner] \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
  }
  # The SRAM models have a typical view only, which serves both corners.
  read_liberty -corner [string tolower $corner] $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner [string tolower $corner] $platform/lib/NLDM/fakeram_256x64.lib
}

# REPAIR
# The router's own options for repair_design, such as buffering the nets of
# ports under case analysis (scan_en), come from the environment.
set repair_design_args [expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : ""}]

# CELL LIST
set dont_use_file [open build/cells/dont_use_cells.txt]
set dont_use [get_lib_cells -quiet [split [string trim [read $dont_use_file]]]]
close $dont_use_file
set_dont_use $dont_use
set_dont_use [get_lib_cells */CKINVDC*]

# Hold is padded with the LVT unit-drive buffer alone, so every other buffer
# is barred for that repair and freed again after it. Its delay grows less
# from FF to SS than RVT's, which leaves more setup slack on the port paths.
proc repair_hold_unit_drive {} {
  set large_buffers {}
  foreach cell [get_lib_cells {*/BUFx*}] {
    if {[get_name $cell] ne "BUFx2_ASAP7_75t_L" && [lsearch -exact $::dont_use $cell] < 0} {
      lappend large_buffers $cell
    }
  }
  set_dont_use $large_buffers
  repair_timing -hold -hold_margin 2 -max_buffer_percent 40
  unset_dont_use $large_buffers
}

# Figures for the run record, one line a stage. The worst setup end is at SS
# and the worst hold end at FF.
proc stage_figures {stage} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  foreach corner [string tolower $::load_corners] {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
  }
}
