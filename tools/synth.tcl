lassign $argv top out_dir sdc_file sdc_helper_dir file_list cell_dir threads
set blackboxes [lrange $argv 7 end]

set_thread_count $threads

# LIBRARIES
# LVT goes first because the first library read sets the time unit and wins on equal names.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libraries [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
    }
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
read_liberty {*}$libraries

# CELL LIST
set handle [open $cell_dir/dont_use_cells.txt]
set removed [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $removed] == 0} {
    error "empty dont-use list in $cell_dir"
}

# Flops without a scan twin, scan flops and clock inverters stay out of the mapping, because
# scan flops are swapped in after the floorplan and the clock tree is built in layout.
set flow_barred {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* CKINVDC*}
set_dont_use -quiet [concat $removed $flow_barred]

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Only the clock gates that the RTL places are used.
set_clock_gating -off

# DESIGN
set handle [open $file_list]
set sources {}
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $handle

set read_options [list -top $top -include rtl]
foreach box $blackboxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources
link_design $top

# Clock gates whose enable is constant would otherwise be removed.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

# CONSTRAINTS
read_sdc -read_dir $sdc_helper_dir $sdc_file

# SYNTHESIS
synthesize

# REPORTS
puts "#### RESULTS"
report_results
puts "#### ESTIMATE"
report_estimate -path_count 4
puts "#### TIMING"
report_checks -path_count 5
puts "#### ENDPOINTS"
report_checks -path_count 40 -format end
puts "#### CELLS"
report_cell_usage -flat
puts "#### AREA"
report_design_area

# NETLIST
write_netlist $out_dir/synth.v
