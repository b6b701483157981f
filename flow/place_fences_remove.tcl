# Unit fences and keep-out blockages guide global placement only
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
puts "Unit fences and keep-out blockages removed"
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
