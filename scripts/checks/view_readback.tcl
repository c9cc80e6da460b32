set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)

# LIBERTY
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# DESIGN
# The view is timed inside a wrapper with the tile's own ports, so that both
# sessions read the same constraints.
if {$side eq "netlist"} {
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(VIEW_TOP)
  read_spef $::env(VIEW_SPEF)
} else {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_WRAPPER)
  link_design $::env(VIEW_TOP)_wrapper
}

# CONSTRAINTS
# The tile's own constraints, read before the tree so that every port delay
# counts from the clock edge. The driving cell goes, so that each port takes
# exactly the slew set below.
set source [open $::env(VIEW_SDC)]
set copy [open $::env(VIEW_OUT).sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 0
read_sdc $::env(VIEW_OUT).sdc

set clock [get_clocks $::env(VIEW_CLOCK)]
set clock_port [get_ports $::env(VIEW_CLOCK)]
set_propagated_clock $clock
set_clock_uncertainty 0 $clock
set data_inputs [lsearch -all -inline -not -exact [all_inputs] $clock_port]
set_input_transition $::env(VIEW_CLOCK_SLEW) $clock_port
set_input_transition $::env(VIEW_INPUT_SLEW) $data_inputs
set_input_delay 0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock [all_outputs]
set period [get_property $clock period]

# PORTS
# With no port delay and no uncertainty, an input's setup requirement is the
# period less its slack and its hold requirement the negated hold slack. An
# output's clock to output is the period less its slack, late, and its hold
# slack, early.
set out [open $::env(VIEW_OUT) w]
puts $out "side $side"
puts $out "corner $corner"
puts $out "period $period"
proc figure {value scale offset} {
  if {$value eq "" || abs($value) > 1e9} { return none }
  format %.2f [expr {$offset + $scale * $value}]
}

# A port under case analysis, or one that no cell of the netlist uses, has
# no timing on either side.
set held {}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} { lappend held [get_full_name $pin] }
}
$pins finish

foreach port [get_ports *] {
  if {$port eq $clock_port} continue
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$name in $held || ($side eq "netlist" && [llength $net] && ![llength [get_pins -quiet -of_objects $net]])} {
    puts $out "[get_property $port direction] $name rise none none"
    puts $out "[get_property $port direction] $name fall none none"
    continue
  }
  foreach edge {rise fall} {
    set late [get_property $port slack_max_$edge]
    set early [get_property $port slack_min_$edge]
    if {[get_property $port direction] eq "input"} {
      puts $out "input $name $edge [figure $late -1 $period] [figure $early -1 0]"
    } else {
      puts $out "output $name $edge [figure $late -1 $period] [figure $early 1 0]"
    }
  }
}

# CLOCK INSERTION
# Earliest and latest rising arrival at the registers, and the view's clock
# tree paths. The model holds those without derates and the timer adds none,
# so both sides are read with the derates taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::with_output_to_variable text { report_clock_latency -include_internal_latency -digits 2 }
set rising [string first "rise -> rise" $text]
if {$rising < 0 || ![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} [string range $text $rising end] -> earliest latest]} {
  puts $out "insertion none"
} else {
  puts $out "insertion $earliest $latest"
}
puts $out end
close $out
