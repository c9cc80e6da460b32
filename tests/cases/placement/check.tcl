set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_def [file dirname [info script]]/$::env(CASE).def
set block [ord::get_db_block]

if {[info exists ::env(DROP_REGION)]} {
  foreach group [$block getGroups] { odb::dbGroup_destroy $group }
  foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}
puts "case $::env(CASE): [llength [$block getRows]] rows, [llength [$block getRegions]] regions, core [[$block getCoreArea] ll] [[$block getCoreArea] ur]"
puts "RESULT [catch {check_placement -verbose} why] $why"
