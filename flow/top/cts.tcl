source [file dirname [info script]]/corners.tcl

read_db $::env(LAYOUT_DIR)/place.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
# WIRE MODEL
# Estimates follow the extraction rules that sign-off extracts with (a hook in
# the tools folder). With the platform's average wire alone, the spine's bus
# wires were priced at half the capacitance that the rules give them.
if {[info exists ::env(TOP_WIRES_TCL)]} { source $::env(TOP_WIRES_TCL) }
bar_listed_cells
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTE_ADJUSTMENT)
keep_long_nets_high

set reports $::env(LAYOUT_DIR)/cts_reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_middle [expr {([[[$block findInst u_tile3] getBBox] yMax] + [[[$block findInst u_tile0] getBBox] yMin]) / 2.0 / $dbu}]

# CLOCK GATES AT THEIR REGISTERS
# Placement leaves a clock gate near the logic of its enable, up to 108 um
# from the centre of its registers, so that its own tree carried the
# distance and its clock pin stood up to 200 ps ahead of them. Each gate is
# moved to the centre of its registers, where its tree is short, and the
# gates' branch carries the distance instead.
set moved_gates 0
foreach gate [clock_gates] {
  set registers [gate_registers $gate]
  if {[llength $registers] == 0 || [$gate getGroup] ne "NULL"} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set box [$gate getBBox]
  set x [expr {$x / [llength $registers] - [$box getDX] / 2}]
  set y [expr {$y / [llength $registers] - [$box getDY] / 2}]
  if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > 5 * $dbu} {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved_gates
  }
}
puts "cts: $moved_gates clock gates moved to the centre of their registers"

# CLOCK TREE IN THREE BRANCHES
# clk_core enters on the west edge. A tile's flops sit its own tree (about
# 290 ps, the views' clock tree paths) behind its clock pin, so one tree
# balanced over the tile pins and the spine's registers stretched the spine's
# registers by that much and missed its own skew target by 320 ps. The root
# is therefore split at the port into one branch for the six tile pins, one
# for the clock gates and one for the registers that no gate drives, and each
# gets its own tree. clk_fabric and the nets behind the clock gates get trees
# of their own as well. Built as one branch, the ungated registers came about
# 130 ps ahead of the gated ones, which sit a gate and a tree further down, so
# the ungated branch is delayed at its root to the gated registers' mean, and
# both are then delayed together to the tile flops' (below).
set port_box [[$block findBTerm clk_core] getBBox]
set root_x [expr {[$port_box xMax] / double($dbu) + 6.0}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set tile_clock_pins [get_pins u_tile*/clk_core]
set gate_clock_pins {}
set register_clock_pins {}
foreach iterm [[$block findNet clk_core] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$iterm isInputSignal] || [$master isBlock]} {
    continue
  }
  if {[string match ICG* [$master getName]]} {
    lappend gate_clock_pins [get_pins [$iterm getName]]
  } else {
    lappend register_clock_pins [get_pins [$iterm getName]]
  }
}
if {[llength $tile_clock_pins] != 6 || [llength $gate_clock_pins] == 0 || [llength $register_clock_pins] == 0} {
  error "clock branches: [llength $tile_clock_pins] tile pins, [llength $gate_clock_pins] gates, [llength $register_clock_pins] registers"
}
set ungated_names [lmap pin $register_clock_pins {get_full_name $pin}]
# insert_buffer appends a number to the names that it is given.
proc output_net {buffer} {
  return [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}
set tiles_root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $tile_clock_pins \
  -location [list $root_x [expr {$root_y + 2.0}]] -buffer_name clk_core_tiles_root -net_name clk_core_tiles]
set gates_root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $gate_clock_pins \
  -location [list $root_x [expr {$root_y - 2.0}]] -buffer_name clk_core_gates_root -net_name clk_core_gates]
set ungated_root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $register_clock_pins \
  -location [list $root_x [expr {$root_y - 6.0}]] -buffer_name clk_core_ungated_root -net_name clk_core_ungated]
set clock_nets [list [output_net $tiles_root] [output_net $gates_root] [output_net $ungated_root] clk_fabric]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
set clock_nets [lmap net $clock_nets {expr {[string match _* $net] ? [$net getName] : $net}}]
detailed_placement
puts "cts: [llength $register_clock_pins] ungated registers, [llength $gate_clock_pins] clock gates and 6 tile pins on three branches, [llength $clock_nets] nets"

# The platform's clock wire estimate (51 ohm/um) is far above M6's, where the
# trunks run (CLOCK_LAYERS), so the tree is sized on M6. Built with no limit
# on the distance between its cells, the tile branch had a 250 um wire whose
# routed slew cost the next buffer 130 ps; with 60 um and a 40 ps slew it
# took 12 levels and 385 ps to the pins. The cells now stand at most
# CLOCK_BUFFER_DISTANCE apart.
set_wire_rc -clock -layer M6
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew $::env(CLOCK_SKEW_LIMIT) -clk_nets $clock_nets -distance_between_buffers $::env(CLOCK_BUFFER_DISTANCE)

# Port budgets count from the mean arrival once the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# CLOCK GATES
# The tree balances the gates' clock pins, and each gate's own tree then
# clocks its registers early or late by its size and spread: the reorder
# buffer's skid and output gates put their 128 registers 50 ps ahead of the
# gated mean, which an enable from disp_ready and the hold at disp_token
# both lost. Each gate whose registers come more than GATE_TOLERANCE ahead of
# the gated registers' mean at SS is delayed at its clock pin until they
# reach that mean.
estimate_parasitics -placement
report_gate_table $reports/gates_tree.rpt
set gated [dict create]
foreach gate [clock_gates] {
  set pins [lmap iterm [gate_registers $gate] {get_pins [$iterm getName]}]
  if {[llength $pins] > 0} {
    dict set gated [$gate getName] $pins
  }
}
set gated_target [mean [lmap pin [concat {*}[dict values $gated]] {get_property $pin arrival_max_rise}]]
set delayed_gates 0
set gate_buffers 0
dict for {name pins} $gated {
  if {[mean [lmap pin $pins {get_property $pin arrival_max_rise}]] >= $gated_target - $::env(GATE_TOLERANCE)} {
    continue
  }
  set box [[$block findInst $name] getBBox]
  set added [delay_pin [get_pins $name/CLK] $pins $gated_target [regsub -all {[^A-Za-z0-9_]+} $name _] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 0.5}]]
  incr gate_buffers [llength $added]
  incr delayed_gates
}
estimate_parasitics -placement
report_gate_table $reports/gates_balanced.rpt
puts [format "cts: %d clock gates delayed by %d buffers to the gated registers' mean of %.1f ps at SS" \
  $delayed_gates $gate_buffers $gated_target]

# UNGATED BRANCH DELAY
# Buffers go in at the ungated branch's root, one at a time, until its mean
# arrival at SS reaches that of the gated registers, and the last buffer's
# size, or its removal, then takes it closest. The gated registers are those
# that no ungated pin names.
set gated_pins {}
foreach pin [register_pins] {
  if {[get_full_name $pin] ni $ungated_names} {
    lappend gated_pins $pin
  }
}
proc balance_root {root_name pins target_script label x y} {
  set target [uplevel #0 $target_script]
  set buffers [delay_pin [get_pins -of_objects [get_cells $root_name] -filter "direction == input"] $pins $target $label $x $y]
  return [list [llength $buffers] [expr {[llength $buffers] ? [get_full_name [lindex $buffers end]] : $root_name}] $target]
}
lassign [balance_root [get_full_name $ungated_root] $register_clock_pins {mean [lmap pin $gated_pins {get_property $pin arrival_max_rise}]} clk_core_ungated \
  [expr {$root_x + 3.0}] [expr {$root_y - 10.0}]] ungated_buffers ungated_head
puts [format "cts: %d buffers delay the ungated branch: ungated registers %.1f ps, gated registers %.1f ps at SS" $ungated_buffers \
  [mean [lmap pin $register_clock_pins {get_property $pin arrival_max_rise}]] [mean [lmap pin $gated_pins {get_property $pin arrival_max_rise}]]]

# One root for both register branches, which the next step delays.
set registers_root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
  -load_pins [get_pins -of_objects [get_cells [list [get_full_name $gates_root] $ungated_head]] -filter "direction == input"] \
  -location [list $root_x [expr {$root_y - 14.0}]] -buffer_name clk_core_registers_root -net_name clk_core_registers]
lappend delay_buffers $registers_root
estimate_parasitics -placement

# REGISTER BRANCH
# The registers' branch is delayed ahead of its root by a chain of wire
# stages until the registers stand at R's centre between SS and FF
# (build_register_chain). The route stage sets the stretch again on the
# global routes.
set core_registers [register_pins]
puts "cts: [llength $core_registers] register clock pins on clk_core"
report_register_branch "cts: before the chain"
set chain_x [expr {$root_x + 3.0}]
set chain_y [expr {$root_y - 18.0}]
# Each step is measured legalized, since legalization moved the chain's
# cells enough to shift the centre by 4 ps here and 11 ps on global routes.
set span [build_register_chain $registers_root $chain_x $chain_y $::env(CHAIN_SPAN) {detailed_placement; estimate_parasitics -placement}]
foreach delay [concat $delay_buffers [lmap inst [register_chain] {get_cells [$inst getName]}]] {
  set_dont_touch $delay
}
detailed_placement
estimate_parasitics -placement
report_register_branch "cts"

# TILE CLOCK PINS
# The tile branch's own tree balances the six pins. Buffers added ahead of
# the early pins after the tree were moved out of the mux bands by
# legalization, 60 um from the pins, and their wires cost more than they
# evened out. The spread is reported against the 20 ps that the pins may have.
estimate_parasitics -placement
set tile_arrivals [lmap pin [get_pins u_tile*/clk_core] {get_property $pin arrival_max_rise}]
puts [format "cts: tile clock pins at %.1f to %.1f ps at SS, spread %.1f ps" [tcl::mathfunc::min {*}$tile_arrivals] \
  [tcl::mathfunc::max {*}$tile_arrivals] [expr {[tcl::mathfunc::max {*}$tile_arrivals] - [tcl::mathfunc::min {*}$tile_arrivals]}]]

estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# SETUP AND HOLD REPAIR
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement

# TIMING AFTER REPAIR
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/hold.rpt
report_clock_arrivals $reports/clock_arrivals.rpt
report_design_area
report_vt_causes "clock tree"

write_db $::env(LAYOUT_DIR)/cts.odb
