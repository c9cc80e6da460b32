source [file dirname [info script]]/corners.tcl
open_stage eco_shift

# FILLERS
# Plain fillers of every flavour, so that each gap takes the implant of its
# neighbours. Decap cells added after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
