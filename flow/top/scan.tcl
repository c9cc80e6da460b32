source [file dirname [info script]]/libraries.tcl

read_db $::env(LAYOUT_DIR)/pdn.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Synchronizer stages, the reset distribution register and the run landing
# registers stay plain flops: a chain through them would break the clock
# crossing checks, and in test mode the resets must follow their pins.
set unscanned {(^|\.)u_[a-z_]*sync\.stage[0-9]|^core_reset_distributed_n|^(core|fabric)_run}

proc connections {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend found [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $found
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $unscanned [string map {\\ {}} $name]]} {
    incr kept
    continue
  }
  if {![regsub {^DFFHQNx([1-3])_} $master {SDFHx\1_} twin]} {
    error "$name: $master has no scan twin"
  }
  set pins [connections $inst]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to their scan twins, $kept left plain"

# FIRST PLACEMENT
# Chains are stitched by location, so the flops need a rough place first.
global_placement -density 0.6

# CHAINS BY CLOCK
# Each chain keeps to one clock. The fabric registers make the last chain, and
# the core flops are cut into strips across the spine, west to east, one strip
# to each of the other chains, each climbing and coming back down its strip.
set core_flops {}
set fabric_flops {}
foreach cell [all_registers -clock clk_core -edge_triggered -cells] {
  dict set clock_of [get_full_name $cell] core
}
foreach cell [all_registers -clock clk_fabric -edge_triggered -cells] {
  dict set clock_of [get_full_name $cell] fabric
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $clock_of $name]} {
    error "$name is clocked by neither clk_core nor clk_fabric"
  }
  lassign [$inst getLocation] x y
  lappend [dict get $clock_of $name]_flops [list $x $y $inst]
}

# The top's own chains are the scan outputs that no tile drives.
set top_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set from_tile 0
  if {[$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] isBlock]} {
        set from_tile 1
      }
    }
  }
  if {!$from_tile} {
    lappend top_chains $index
  }
}
set top_chains [lsort -integer $top_chains]
if {[llength $top_chains] < 2} {
  error "the top needs a chain for each clock, found [llength $top_chains] free scan outputs"
}
set core_chains [expr {[llength $top_chains] - 1}]
set core_flops [lsort -integer -index 0 $core_flops]
set chains {}
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip [lrange $core_flops [expr {$chain * $total / $core_chains}] [expr {($chain + 1) * $total / $core_chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  lappend chains [concat \
    [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
}
lappend chains [lsort -integer -index 0 $fabric_flops]

# Removes the cells that drove a net that nothing reads any more.
proc remove_unloaded_logic {net} {
  set work [list $net]
  while {[llength $work] > 0} {
    set work [lassign $work net]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loaded} {
      continue
    }
    foreach inst $drivers {
      if {[$inst isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend work [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

foreach chain $top_chains order $chains {
  if {[llength $order] > 1200} {
    error "top chain $chain has [llength $order] flops, above 1,200"
  }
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
      set previous [odb::dbNet_create $block "top_scan_${chain}_$position"]
      $output connect $previous
    }
    incr position
  }

  # The RTL ties the top's scan outputs low until the chains exist.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    remove_unloaded_logic $tied
  }
  puts "scan: top chain $chain has [llength $order] flops"
}

write_db $::env(LAYOUT_DIR)/scan.odb
