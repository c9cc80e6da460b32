source flow/tile/corners.tcl
read_db $layout/eco.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/rde_tile.func.sdc

# FILLERS
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $layout/final.odb
write_def $layout/final.def
write_verilog $layout/final.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/final.spef
read_spef -corner ss $layout/final.spef
read_spef -corner ff $layout/final.spef
report_checks -path_delay max -group_path_count 5 -corner ss -digits 1
report_checks -path_delay min -group_path_count 5 -corner ff -digits 1
stage_figures final

# Spread of the clock arrivals at the registers and SRAMs, each midway
# between its early and late arrival, as sign-off reads them.
set rise_edge "(clk_core ^) r "
foreach corner {ss ff} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $rise_edge $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $rise_edge] end] %f:%f early late] == 2} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "final: %s clock arrivals at %d registers and SRAMs %.1f to %.1f ps, spread %.1f ps" $corner \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
