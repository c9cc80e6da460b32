# One corner a session: with both loaded, the fast view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
source flow/tile/setup.tcl
read_db $layout/final.odb
source $platform/setRC.tcl

set views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/rde_tile/views"}]
file mkdir $views

# The timing model would count the clock port's driving cell into every arc,
# so the constraints are read without set_driving_cell.
set source [open constraints/rde_tile.func.sdc]
set copy [open $views/rde_tile.view.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $views/rde_tile.view.sdc

read_spef $layout/final.spef

# TIMING MODEL
# The hook has the router time the tied inputs of a gate one by one, as
# sign-off does, or the views ask more hold than the netlist at such gates.
source $::env(TILE_VIEWS_TCL)
set name rde_tile_[string tolower $corner]
write_timing_model -library_name $name -cell_name rde_tile $views/$name.lib
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $views/rde_tile.lef }
