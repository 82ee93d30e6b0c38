# RELEASE BOUNDS
# The regions only steer global placement. They are closed to every other
# cell, so they are removed before buffers and the clock tree are added.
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
