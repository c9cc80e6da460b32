source flow/tile/setup.tcl
read_db $layout/floorplan.odb
source $platform/setRC.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps are the tile's supply pins, and the top lands on them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# A single-cut stack from M2 to M5 is about 46 ohm, so the rails meet an M5
# strap every 2.7 um to keep the drop within the tile's 0.3%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM SUPPLY
# The SRAMs carry VDD and VSS as M4 rails across their width. The M5 straps
# run over them and drop vias onto every rail they cross.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ROW ENDS AT THE SRAMS
# The rails stop where a row segment meets an SRAM's halo, and the segment's last
# strap can stand 2.5 um inside that end. Each M2 rail there is carried out over
# the halo to the next strap of its net, and joined to it by the stack that pdngen
# puts at every other crossing. A strap within 0.5 um of an SRAM is skipped, so
# that the stack's M4 pads stay clear of the SRAM's pin access.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram_clearance [expr {round(0.5 * $dbu)}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [$inst getBBox] }
}

proc clear_of_srams {x_low x_high y} {
  foreach box $::srams {
    if {$y > [$box yMin] - $::sram_clearance && $y < [$box yMax] + $::sram_clearance && $x_high > [$box xMin] - $::sram_clearance
        && $x_low < [$box xMax] + $::sram_clearance} { return 0 }
  }
  return 1
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set rails {}
  set vias {}
  set fills {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend vias $sbox
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "M5" && [$sbox getDY] > [$sbox getDX]} { lappend straps $sbox }
      if {$layer eq "M2" && [$sbox getWireShapeType] eq "FOLLOWPIN"} { lappend rails $sbox }
      if {[$sbox getWireShapeType] eq "DRCFILL"} { lappend fills $sbox }
    }
  }

  # Stack at one crossing of a strap and a rail
  set strap [lindex $straps 0]
  set strap_x [expr {([$strap xMin] + [$strap xMax]) / 2}]
  set rail ""
  foreach candidate $rails {
    if {[$candidate xMin] < $strap_x && [$candidate xMax] > $strap_x} { set rail $candidate; break }
  }
  set rail_y [expr {([$rail yMin] + [$rail yMax]) / 2}]
  set stack {}
  set rail_reach 0
  foreach sbox $vias {
    if {[$sbox getViaXY] ne [list $strap_x $rail_y]} continue
    set via [$sbox getBlockVia]
    lappend stack $via
    if {[[$via getBottomLayer] getName] eq "M2"} { set rail_reach [expr {([$sbox xMax] - [$sbox xMin]) / 2}] }
  }
  set stack_fills {}
  foreach sbox $fills {
    if {[$sbox xMin] < $strap_x && [$sbox xMax] > $strap_x && [$sbox yMin] < $rail_y && [$sbox yMax] > $rail_y} {
      lappend stack_fills [list [$sbox getTechLayer] [expr {[$sbox xMin] - $strap_x}] [expr {[$sbox yMin] - $rail_y}] \
        [expr {[$sbox xMax] - $strap_x}] [expr {[$sbox yMax] - $rail_y}]]
    }
  }
  if {[llength $stack] != 3 || $rail_reach == 0} { error "no M2 to M5 stack found on $net_name at [expr {$strap_x / double($dbu)}] um" }
  set strap_xs [lsort -integer [lmap strap $straps { expr {([$strap xMin] + [$strap xMax]) / 2} }]]

  # Carry the rails out
  set carried 0
  set worst_inside 0
  foreach rail $rails {
    set x_low [$rail xMin]
    set x_high [$rail xMax]
    set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
    set new_low $x_low
    set new_high $x_high
    set joins {}
    if {$x_low > [$core xMin]} {
      set outside [lindex [lmap x $strap_xs { expr {$x < $x_low ? $x : [continue]} }] end]
      set inside [lindex [lmap x $strap_xs { expr {$x >= $x_low ? $x : [continue]} }] 0]
      if {$outside ne "" && [clear_of_srams [expr {$outside - $rail_reach}] $x_low $y]} {
        set new_low [expr {$outside - $rail_reach}]
        lappend joins $outside
      } elseif {$inside ne ""} {
        set worst_inside [expr {max($worst_inside, $inside - $x_low)}]
      }
    }
    if {$x_high < [$core xMax]} {
      set outside [lindex [lmap x $strap_xs { expr {$x > $x_high ? $x : [continue]} }] 0]
      set inside [lindex [lmap x $strap_xs { expr {$x <= $x_high ? $x : [continue]} }] end]
      if {$outside ne "" && [clear_of_srams $x_high [expr {$outside + $rail_reach}] $y]} {
        set new_high [expr {$outside + $rail_reach}]
        lappend joins $outside
      } elseif {$inside ne ""} {
        set worst_inside [expr {max($worst_inside, $x_high - $inside)}]
      }
    }
    if {![llength $joins]} continue

    set swire [$rail getSWire]
    set y_low [$rail yMin]
    set y_high [$rail yMax]
    odb::dbSBox_destroy $rail
    odb::dbSBox_create $swire [[$block getTech] findLayer M2] $new_low $y_low $new_high $y_high FOLLOWPIN
    foreach x $joins {
      foreach via $stack { odb::dbSBox_create $swire $via $x $y STRIPE }
      foreach fill $stack_fills {
        lassign $fill layer dx_low dy_low dx_high dy_high
        odb::dbSBox_create $swire $layer [expr {$x + $dx_low}] [expr {$y + $dy_low}] [expr {$x + $dx_high}] [expr {$y + $dy_high}] DRCFILL
      }
      incr carried
    }
  }
  puts [format "pdn: %s rails carried to %d straps over SRAM halos, other segment ends within %.3f um of a strap" \
    $net_name $carried [expr {$worst_inside / double($dbu)}]]
}

write_db $layout/pdn.odb
