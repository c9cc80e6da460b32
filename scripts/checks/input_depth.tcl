set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set report_file $::env(DEPTH_REPORT)

# LIBERTY
# The slow corner's files that synthesis maps to, LVT first.
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] end]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# NETLIST AND CONSTRAINTS
read_verilog $::env(DEPTH_NETLIST)
link_design $::env(DEPTH_TOP)
read_sdc $::env(DEPTH_SDC)

# WORST PATH OF EACH PORT GROUP
# A path is read from the full report: the cells are the lines with an
# instance pin before the endpoint, and the depth counts from the input
# delay, so the port's driver is included.
proc worst_path {ports {ends {}}} {
  set command [list report_checks -from $ports -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format full -digits 2]
  if {[llength $ends]} { lappend command -to $ends }
  with_output_to_variable text $command
  set worst {}
  foreach block [lrange [split [string map {"Startpoint: " "\x01"} $text] "\x01"] 1 end] {
    set lines [split $block "\n"]
    set start [lindex [split [lindex $lines 0]] 0]
    if {![regexp {Endpoint: (\S+)} $block -> endpoint]} { error "no endpoint in a path from $start" }
    if {![regexp {([-\d.]+)\s+[\^v] input external delay} $block -> input_time]} { error "no input delay on $start" }
    if {![regexp {([-\d.]+)\s+data arrival time} $block -> arrival]} { error "no arrival on $start" }
    if {![regexp {([-\d.]+)\s+slack} $block -> slack]} { error "no slack on $start" }
    if {[string match {*(out)*} $block]} continue
    set cells 0
    foreach line $lines {
      if {[regexp {^\s*[-\d.]+\s+[-\d.]+\s+[\^v] \S+/\S+ \(\S+\)} $line]} { incr cells }
    }
    incr cells -1
    if {$cells < 0} { error "no cells read on the path from $start" }
    set delay [expr {$arrival - $input_time}]
    if {$worst eq "" || $slack < [lindex $worst 4]} {
      set worst [list $start $endpoint $cells $delay $slack]
    }
  }
  return $worst
}

# A group is a scalar port or every bit of a bus.
proc group_ports {name} {
  set ports {}
  foreach port [all_inputs] {
    if {[regexp "^${name}(\\\[\\d+\\\])?\$" [get_full_name $port]]} { lappend ports $port }
  }
  return $ports
}

set report [open $report_file w]
puts $report [format "%-18s %-6s %-20s %-60s %5s %9s %9s" group ports "worst port" "first register" cells "delay ps" "slack ps"]
set failed 0
foreach name $::env(DEPTH_GROUPS) {
  set ports [group_ports $name]
  if {[llength $ports] == 0} {
    puts "input depth: no port matches $name"
    set failed 1
    continue
  }
  set worst [worst_path $ports]
  if {$worst eq ""} {
    puts "input depth: no constrained path from $name to a register"
    set failed 1
    continue
  }
  lassign $worst start endpoint cells delay slack
  puts $report [format "%-18s %-6d %-20s %-60s %5d %9.1f %9.1f" $name [llength $ports] $start $endpoint $cells $delay $slack]
}

# NAMED ENDPOINTS
# Each entry is GROUP:CELLS, for registers that the table above may hide.
foreach target $::env(DEPTH_TARGETS) {
  lassign [split $target :] name pattern
  set ports [group_ports $name]
  set ends [get_cells -quiet $pattern]
  if {[llength $ports] == 0 || [llength $ends] == 0} {
    puts "input depth: $target matches no port or no cell"
    set failed 1
    continue
  }
  set worst [worst_path $ports $ends]
  if {$worst eq ""} {
    puts "input depth: no constrained path for $target"
    set failed 1
    continue
  }
  lassign $worst start endpoint cells delay slack
  puts $report [format "%-18s %-6d %-20s %-60s %5d %9.1f %9.1f" $name [llength $ports] $start $endpoint $cells $delay $slack]
}
close $report

if {$failed} {
  puts "INPUT DEPTH ERROR"
  exit 1
}
puts "INPUT DEPTH DONE"
