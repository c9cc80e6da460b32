set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PADDING_CORNER)

set_thread_count 4

# LIBERTY
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# DESIGN
# The tile is linked from its view of the corner, or from a netlist.
foreach view $::env(PADDING_TILE_VIEW) {
  if {[string match *.lib $view]} { read_liberty $view } else { read_verilog $view }
}
read_verilog $::env(PADDING_NETLIST)
link_design $::env(PADDING_TOP)
if {$::env(PADDING_SPEF) ne ""} { read_spef $::env(PADDING_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(PADDING_SDC)

# CHAINS FROM THE CORE INPUTS
# Each input is followed through buffers and inverters to the pins that end
# its net: a tile pin, a register or any other cell. A hold buffer is known by
# its instance name. Its delay is the early one at FF and the late one at SS,
# the least and the most that it adds to the path.
set report [open $::env(PADDING_REPORT) w]
puts $report "corner $corner"
set early [expr {$corner eq "FF"}]

proc cell_delay {instance} {
  set worst ""
  foreach edge [get_timing_edges -of_objects $instance] {
    foreach edge_kind {rise fall} {
      set delay [get_property $edge [expr {$::early ? "delay_min_$edge_kind" : "delay_max_$edge_kind"}]]
      if {$worst eq "" || ($::early ? $delay < $worst : $delay > $worst)} { set worst $delay }
    }
  }
  return $worst
}

proc follow {port net chain} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set instance [$pin instance]
    set cell [$instance liberty_cell]
    set name [get_full_name $instance]
    if {[get_property $instance ref_name] eq $::env(PADDING_TILE)} {
      set kind tile
    } elseif {[get_property $pin is_hierarchical] || $cell eq ""} {
      set kind unknown
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set step [list $name [get_property $instance ref_name] [format %.2f [cell_delay $instance]]]
      set output [get_pins -of_objects $instance -filter "direction == output"]
      follow $port [get_nets -of_objects $output] [concat $chain [list $step]]
      continue
    } elseif {[llength [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]]} {
      set kind register
    } else {
      set kind logic
    }
    puts $::report "chain [get_full_name $port] $kind [get_full_name $pin] [llength $chain] [join [concat {*}$chain] { }]"
  }
}

set ports [get_ports -quiet $::env(PADDING_PORTS) -filter "direction == input"]
puts $report "ports [llength $ports]"
foreach port $ports {
  follow $port [get_nets -of_objects $port] {}
}
puts $report "end"
close $report
