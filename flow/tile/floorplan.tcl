source flow/tile/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $netlist
link_design rde_tile
source $platform/setRC.tcl
read_sdc constraints/rde_tile.func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# CELL AREA
# Scan twins are counted now, because the flops are swapped after the floorplan.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[regsub {^DFF([HL])QNx([1-3])_} [$master getName] {SDF\1x\2_} twin_name]} {
    set twin [$db findMaster $twin_name]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# Placement adds buffers and resized cells, and taps take about 1%.
set placement_growth 1.07
set utilization 0.62
set core_area [expr {($cell_area * $placement_growth + $sram_area) / $utilization}]

set wide_sram [$db findMaster fakeram_256x128]
set narrow_sram [$db findMaster fakeram_256x64]
set sram_width [microns [$wide_sram getWidth]]
set sram_height [microns [$wide_sram getHeight]]
set site_width 0.054
set row_height 0.27

# Three facing pairs side by side set the width: each pair has a datapath
# channel between its pin edges, and neighbouring pairs stand back to back.
set channel 16.2
proc on_site {x} { expr {ceil($x / $::site_width - 1e-6) * $::site_width} }
set sram_x {}
set x 0.0
for {set pair 0} {$pair < 3} {incr pair} {
  set right [on_site [expr {$x + $sram_width + $channel}]]
  lappend sram_x $x $right
  # Two sites between pairs: 20 nm left the SRAMs' M4 obstructions too close.
  set x [on_site [expr {$right + $sram_width + 2 * $site_width}]]
}
set width $x
set rows [expr {int(ceil($core_area / $width / $row_height))}]
# South tiles are mirrored at the top, so the row count stays even.
if {$rows % 2} { incr rows }
# The outline is held at the row count of the RTL freeze, which the top's
# die and the limits' area goal are built on. A netlist that needs more than
# two rows over it no longer fits at the planned utilization.
if {[info exists ::env(TILE_ROWS)]} {
  if {$rows > $::env(TILE_ROWS) + 2} {
    error "the netlist needs $rows rows at [expr {$utilization * 100}]%, over the outline's $::env(TILE_ROWS)"
  }
  set rows $::env(TILE_ROWS)
}
set height [expr {$rows * $row_height}]

# Pins stand in a margin of four rows above and below the core, clear of the grid's straps.
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width [expr {$height + 2 * $margin}]] \
  -core_area [list 0 $margin $width [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, %d rows, cells %.0f um2, SRAM %.0f um2" \
  $width [expr {$height + 2 * $margin}] $rows $cell_area $sram_area]

# SRAM PAIRS
# Pins are on the left edge (M4). Each pair faces its channel: the left SRAM
# mirrored (MY), the right one upright. The wide pairs hold the sample words,
# the narrow pair between them the side data and contexts.
proc srams_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[$inst getMaster] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}
set wide [srams_of $wide_sram]
set narrow [srams_of $narrow_sram]
if {[llength $wide] != 4 || [llength $narrow] != 2} {
  error "expected 4 fakeram_256x128 and 2 fakeram_256x64, found [llength $wide] and [llength $narrow]"
}
set pairs [list [lrange $wide 0 1] $narrow [lrange $wide 2 3]]

# The band sits nearer the outer edge: the queues, response FIFO and reorder
# table below it need about three times the room of the core links above it.
set band_top [expr {$margin + 0.7 * $height + 0.3 * $sram_height}]
set band_bottom [expr {$margin + floor(($band_top - $sram_height - $margin) / (2 * $row_height)) * 2 * $row_height}]
foreach pair $pairs {left_x right_x} $sram_x {
  lassign $pair left right
  if {[[$right findITerm {addr_in[0]}] getNet] ne [[$left findITerm {addr_in[0]}] getNet]} {
    puts "WARNING: [$left getName] and [$right getName] do not share an address net"
  }
  # The placer nudges each SRAM so that its M4 pins stand on tracks, or the router finds no access to them.
  place_macro -macro_name [$left getName] -location [list $left_x $band_bottom] -orientation MY
  place_macro -macro_name [$right getName] -location [list $right_x $band_bottom] -orientation R0
}

# Rows stop 2 um short of every SRAM to keep its pins free, and the halo records that keep-out.
set keepout [expr {2 * $dbu}]
foreach sram [concat $wide $narrow] {
  $sram setPlacementStatus FIRM
  odb::dbBox_create $sram $keepout $keepout $keepout $keepout
}

# PINS
# The pins keep the places that the top's floorplan was drawn around. They were
# first spread by place_pins (core links on the outer edge, everything else on the
# inner edge, each scan chain's pins below its own strip) and are now read back.
proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}
set pin_file [open flow/tile/pins.txt]
set placed_pins [dict create]
foreach line [split [string trim [read $pin_file]] \n] {
  lassign $line name layer x1 y1 x2 y2
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $pin [[$block getTech] findLayer $layer] \
    {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  $pin setPlacementStatus PLACED
  dict set placed_pins $name 1
}
close $pin_file
set unplaced [lmap port [port_names *] { expr {[dict exists $placed_pins $port] ? [continue] : $port} }]
if {[llength $unplaced]} { error "no position for [llength $unplaced] ports: [lrange $unplaced 0 9]" }
set outer_pins [port_names core_*]

# PORT REGISTERS
# Registers that take a port or drive one stand in a band along that port's
# edge, because a crossbar port leaves only 140 ps inside the tile. A band is
# sized for 40% of plain flops, half density once they are scan flops.
# The flops on a port's net, or behind one buffer on it.
proc port_registers {bterm} {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} { return {} }
  set pins [expr {[$bterm getIoType] eq "INPUT" ? {D} : {Q QN}}]
  set nets [list $port_net]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ni [list NULL $port_net]} {
        lappend nets [$other getNet]
      }
    }
  }
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in $pins} { lappend found $inst }
    }
  }
  return $found
}

proc port_band {name ports bottom} {
  set registers [dict create]
  foreach port $ports {
    foreach inst [port_registers [$::block findBTerm $port]] { dict set registers [$inst getName] $inst }
  }
  set area 0.0
  dict for {inst_name inst} $registers {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set rows [expr {2 * int(ceil($area / 0.4 / $::width / $::row_height / 2))}]
  set height [expr {$rows * $::row_height}]
  set low [expr {$bottom ? $::margin : $::margin + $::height - $height}]
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region 0 [expr {round($low * $::dbu)}] [expr {round($::width * $::dbu)}] \
    [expr {round(($low + $height) * $::dbu)}]
  dict for {inst_name inst} $registers { $region addInst $inst }
  puts [format "%s: %d registers in a band of %.2f um" $name [dict size $registers] $height]
}
port_band inner_port_registers [port_names {pwr_* prd_* pret_* pack* bwr_* brd_* bret_* back*}] 1
port_band outer_port_registers $outer_pins 0

# ROUTING LAYERS
# M1 holds the cells' pins and rails, so signals start on M2. The top routes over the tile on M7.
set_routing_layers -signal M2-M6 -clock M4-M6

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$keepout / $dbu}] -halo_width_y [expr {$keepout / $dbu}]

file mkdir $layout
write_db $layout/floorplan.odb
