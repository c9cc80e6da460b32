source flow/tile/setup.tcl
read_db $layout/pdn.odb
source $platform/setRC.tcl
read_sdc constraints/rde_tile.func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# The reset landing register and its core-side copy stay plain flops, so that
# in test mode the tile's reset follows the reset pin and never shifted data.
set unscanned {^run(_core_side)?\$}

proc connections {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend found [[$iterm getMTerm] getName] $net }
  }
  return $found
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} continue
  if {[regexp $unscanned $name]} continue
  if {![regsub {^DFF([HL])QNx([1-3])_} [$master getName] {SDF\1x\2_} twin_name]} {
    error "$name: [$master getName] has no scan twin"
  }
  set pins [connections $inst]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} $pins { [$twin findITerm $pin] connect $net }
  if {$region ne "NULL"} { $region addInst $twin }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to their scan twins"

# FIRST PLACEMENT
global_placement -density 0.68

# CHAINS
# Flops are cut into vertical strips of equal count, one a chain. Each chain
# climbs the left half of its strip and comes back down the right half, so it
# starts and ends at its own pins on the inner edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set clocked {}
foreach cell [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -cells] {
  dict set clocked [get_full_name $cell] 1
}
foreach flop $flops {
  set name [string map {\\ {}} [[lindex $flop 2] getName]]
  if {![dict exists $clocked $name]} { error "$name is not clocked by the rising edge of clk_core" }
}
set flops [lsort -integer -index 0 $flops]
set chain_count [llength [get_ports {scan_in[*]}]]
set flop_count [llength $flops]
if {$flop_count > 1200 * $chain_count} { error "$flop_count scan flops do not fit $chain_count chains of 1,200" }

# Removes the cells that drove a net nobody reads, and those behind them.
proc remove_unloaded_logic {net} {
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work net]
    if {[llength [$net getBTerms]]} continue
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set loaded 1 } else { lappend drivers [$iterm getInst] }
    }
    if {$loaded} continue
    foreach inst $drivers {
      if {[$inst isBlock] || [[$inst getMaster] isSequential]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend work [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $flop_count / $chain_count}] [expr {($chain + 1) * $flop_count / $chain_count - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $previous
    }
    incr position
  }

  # The RTL ties the scan outputs low, and that tie logic goes once the chain drives them.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} { remove_unloaded_logic $tied }
  puts "scan: chain $chain has [llength $order] flops"
}

write_db $layout/scan.odb
