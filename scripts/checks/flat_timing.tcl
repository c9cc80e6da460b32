set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set blocks $::env(FLAT_BLOCKS)
set started [clock milliseconds]

set_thread_count 4

# LIBERTY
# One corner a session: with two loaded, the timer mixes their delays on shared clock paths.
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# NETLISTS
# The top links the block's own netlist for each of its instances, so every
# register of the die is timed at once.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)
link_design $::env(FLAT_TOP)

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach block $blocks {
  read_spef -path $block $::env(FLAT_BLOCK_SPEF)
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival, which needs the parasitics first.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach extra $::env(FLAT_EXTRA_SDC) {
  read_sdc $extra
}

set report [open $::env(FLAT_REPORT) w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "top_parasitics $::env(FLAT_TOP_PARASITICS) $::env(FLAT_TOP_SPEF)"
puts $report "block_parasitics $::env(FLAT_BLOCK_SPEF)"

# CASE ANALYSIS IN THE BLOCKS
# The block's own constraints hold scan_en and test_mode. Here the top's ports
# hold them, so every load of those block ports, and every scan enable in the
# block, must see the mode's value.
set held [expr {$mode eq "shift" ? 1 : 0}]
foreach block $blocks {
  foreach port {scan_en test_mode} {
    set loads 0
    set count 0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $block/$port]] {
      if {[get_property $pin is_hierarchical]} continue
      incr loads
      if {[sta::pin_sim_logic_value $pin] eq $held} { incr count }
    }
    puts $report "case $block $port $loads $count"
  }
  set enables [get_pins -quiet $block/*/SE]
  set count 0
  foreach pin $enables {
    if {[sta::pin_sim_logic_value $pin] eq $held} { incr count }
  }
  puts $report "case $block SE [llength $enables] $count"
}

# WORST SLACK
foreach {check delay} {setup max hold min} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  if {$worst eq ""} {
    puts $report "${check}_wns none"
    continue
  }
  puts $report [format "%s_wns %.2f" $check [get_property $worst slack]]
  puts $report [format "%s_tns %.2f" $check [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
  puts $report "${check}_path [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
}

# INTERFACES
# Every path is put in one interface by its startpoint, its endpoint and the
# block pins it crosses. Ports are sorted by name patterns, and a port that no
# pattern takes, or a pattern that takes no port, is printed as unclassified.
proc port_set {patterns direction} {
  set ports {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern -filter "direction == $direction"]
    if {![llength $found] && ![llength [get_ports -quiet $pattern]]} {
      puts $::report "unclassified pattern $pattern"
    }
    foreach port $found {
      dict set ::sorted_ports [get_full_name $port] 1
      lappend ports $port
    }
  }
  return $ports
}

proc region {name} {
  set block [lindex [split $name /] 0]
  if {[lsearch -exact $::blocks $block] >= 0} { return $block }
  return top
}

set sorted_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set sorted_ports [get_full_name $source] 1
  }
}
set core_inputs [port_set $::env(FLAT_CORE_PORTS) input]
set core_outputs [port_set $::env(FLAT_CORE_PORTS) output]
set west_inputs [port_set $::env(FLAT_WEST_PORTS) input]
set west_outputs [port_set $::env(FLAT_WEST_PORTS) output]
foreach port [concat [all_inputs] [all_outputs]] {
  if {![dict exists $sorted_ports [get_full_name $port]]} {
    puts $report "unclassified port [get_full_name $port]"
  }
}

# Registers and endpoints by region
set top_starts {}
set top_ends {}
foreach block $blocks {
  set block_starts($block) {}
  set block_ends($block) {}
}
foreach pin [all_registers -clock_pins] {
  set place [region [get_full_name $pin]]
  if {$place eq "top"} { lappend top_starts $pin } else { lappend block_starts($place) $pin }
}
foreach pin [sta::endpoints] {
  if {[get_property $pin is_port]} continue
  set place [region [get_full_name $pin]]
  if {$place eq "top"} { lappend top_ends $pin } else { lappend block_ends($place) $pin }
}
set block_starts_all [concat {*}[lmap block $blocks { set block_starts($block) }]]
set register_starts [concat $top_starts $block_starts_all]
set register_ends [concat $top_ends {*}[lmap block $blocks { set block_ends($block) }]]

# Block pins: crossbar links, and every other pin of the block
set crossing_inputs {}
set crossing_outputs {}
set link_inputs {}
set link_outputs {}
foreach block $blocks {
  set crossing {}
  foreach port [concat $::env(FLAT_CROSSING_INPUTS) $::env(FLAT_CROSSING_OUTPUTS)] {
    foreach pin [get_pins -quiet $block/$port] {
      dict set crossing [get_full_name $pin] 1
    }
  }
  foreach pin [get_pins -quiet $block/*] {
    set input [expr {[get_property $pin direction] eq "input"}]
    if {[dict exists $crossing [get_full_name $pin]]} {
      if {$input} { lappend crossing_inputs $pin } else { lappend crossing_outputs $pin }
    } else {
      if {$input} { lappend link_inputs $pin } else { lappend link_outputs $pin }
    }
  }
}

# Each interface takes what the ones above it leave: port paths first, then
# paths into a block, out of a block, between top registers and inside a block.
# An interface is the union of its queries, and a query with an empty pin list
# has no path.
proc interface {name args} {
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach query $args {
      if {[lsearch -exact $query {}] >= 0} continue
      foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$query] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
      }
    }
    if {$worst eq ""} {
      puts $::report "interface $check $name none"
    } else {
      puts $::report [format "interface %s %s %.2f %s %s" $check $name [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
}

interface core_in [list -from $core_inputs]
interface west_in [list -from $west_inputs]
interface core_out [list -from $register_starts -to $core_outputs]
interface west_out [list -from $register_starts -to $west_outputs]
interface crossbar_in [list -from $register_starts -through $crossing_inputs -to $register_ends]
interface links_in [list -from $register_starts -through $link_inputs -to $register_ends]
interface crossbar_out [list -from $block_starts_all -through $crossing_outputs -to $top_ends]
interface links_out [list -from $block_starts_all -through $link_outputs -to $top_ends]
interface registers [list -from $top_starts -to $top_ends]
interface inside {*}[lmap block $blocks { list -from $block_starts($block) -to $block_ends($block) }]

# CROSSINGS BETWEEN BLOCKS
# Worst slack of the paths that leave one block by a crossing output and enter
# another by a crossing input.
foreach launch $blocks {
  set outputs [get_pins -quiet [lmap port $::env(FLAT_CROSSING_OUTPUTS) { string cat $launch/ $port }]]
  foreach capture $blocks {
    if {$capture eq $launch} continue
    set inputs [get_pins -quiet [lmap port $::env(FLAT_CROSSING_INPUTS) { string cat $capture/ $port }]]
    foreach {check delay} {setup max hold min} {
      set slack none
      if {[llength $outputs] && [llength $inputs]} {
        set ends [find_timing_paths -path_delay $delay -through $outputs -through $inputs]
        if {[llength $ends]} { set slack [format %.2f [get_property [lindex $ends 0] slack]] }
      }
      puts $report "crossing $check $launch $capture $slack"
    }
  }
}

# UNSORTED PATHS
# All that begins at a sorted port or a register clock pin is grouped; the
# worst path of every other group begins elsewhere and fits no interface.
set registers {}
foreach pin $register_starts {
  dict set registers [get_full_name [$pin instance]] 1
}
group_path -name sorted -from [concat $core_inputs $west_inputs $register_starts]
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
    set start [get_property $end startpoint]
    if {[get_property $start is_port] ? [dict exists $sorted_ports [get_full_name $start]] \
          : [dict exists $registers [get_full_name [$start instance]]]} continue
    puts $report [format "unclassified path %s %.2f %s %s" $check [get_property $end slack] \
      [get_full_name $start] [get_full_name [get_property $end endpoint]]]
  }
}

# CLOCK ARRIVALS
# Early and late arrival of the rising edge at every flop clock pin and every
# SRAM clock pin, with the constraints' derates. Clock gates are no sinks.
# Each flop is a tile flop, or a top register that is gated (buffers alone
# lead back from its clock pin to a clock gate's output) or ungated.
proc behind_gate {net} {
  set name [get_full_name $net]
  if {[info exists ::behind_gate($name)]} { return $::behind_gate($name) }
  set found 0
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[get_property $driver is_hierarchical]} continue
    set instance [$driver instance]
    set cell [$instance liberty_cell]
    if {[get_property $cell is_clock_gate]} {
      set found 1
    } elseif {[get_property $cell is_buffer]} {
      set input [get_pins -of_objects $instance -filter "direction == input"]
      set found [behind_gate [get_nets -of_objects $input]]
    }
  }
  set ::behind_gate($name) $found
  return $found
}

if {[info exists ::env(FLAT_ARRIVALS)] && $::env(FLAT_ARRIVALS) ne ""} {
  set arrivals [open $::env(FLAT_ARRIVALS) w]
  puts $arrivals "corner $corner"
  puts $arrivals "top_parasitics $::env(FLAT_TOP_PARASITICS)"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $arrivals "falling $name [llength [all_registers -fall_clock $name -edge_triggered -clock_pins]]"
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      set gate 0
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} { set gate 1 }
      }
      if {$gate || [string match $::env(FLAT_MEMORIES) [get_property [$pin instance] ref_name]]} continue
      set pin_name [get_full_name $pin]
      set group ungated
      if {[lsearch -exact $blocks [lindex [split $pin_name /] 0]] >= 0} {
        set group tile
      } elseif {[behind_gate [get_nets -of_objects $pin]]} {
        set group gated
      }
      puts $arrivals [format "flop %s %s %s %.3f %.3f" $name $group $pin_name \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
  foreach memory [get_cells -hierarchical -filter "ref_name =~ $::env(FLAT_MEMORIES)"] {
    foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
      if {![get_property $pin is_clock]} continue
      foreach clock [get_property $pin clocks] {
        puts $arrivals [format "sram %s %s %.3f %.3f" [get_name $clock] [get_full_name $pin] \
          [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
      }
    }
  }
  puts $arrivals "end"
  close $arrivals
}

puts $report [format "seconds %.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $report "end"
close $report
