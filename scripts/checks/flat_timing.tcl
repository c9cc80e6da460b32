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

# REGISTERS AND PORTS APART
# Port budgets count from the mean clock arrival, which in a flat run is
# the mean over the tiles' registers too, so port paths are shown apart.
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
foreach group [concat [lmap clock [all_clocks] { get_name $clock }] inputs outputs] {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1]
    set slack [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "none"}]
    puts $report "group $check $group $slack"
  }
}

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
