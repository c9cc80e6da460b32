set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# SPINE AND TILE EDGES
# Cells are drawn only at 0.25 um a pixel or finer, so the picture keeps to
# the spine and 20 um of the tiles on either side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set low [expr {[[[$block findInst u_tile3] getBBox] yMax] / double($dbu) - 20}]
set high [expr {[[[$block findInst u_tile0] getBBox] yMin] / double($dbu) + 20}]
set area [list [expr {[$die xMin] / double($dbu)}] $low [expr {[$die xMax] / double($dbu)}] $high]

# The supply mesh covers the whole die, so it is left out to show the cells.
save_image -resolution 0.25 -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE_PNG)
