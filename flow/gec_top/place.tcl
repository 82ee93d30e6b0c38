set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Makes an inclusive region with one box and its group, and returns the group.
proc make_group {block name left bottom right top} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  return [odb::dbGroup_create $region $name]
}

# STRIP
set strip_bottom [[$block getCoreArea] yMax]
set strip_top 0
foreach row [$block getRows] {
  set strip_bottom [expr {min($strip_bottom, [[$row getBBox] yMin])}]
  set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
}
set band_bottom [expr {$strip_top - round($::env(TOP_BROADCAST_BAND) * $dbu)}]

# BROADCAST BANDS
# The broadcast registers of slices 2c and 2c+1 go in a band along the top of
# the strip under column c, right below the near row's pins. Only registers
# that drive partition pins straight are bounded: the placer closes a region
# to every cell outside its group, and synthesis leaves the gates between
# registers unnamed, so a bounded front end would push its own gates out of
# its box.
for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst u_slice[expr {2 * $column}]] getBBox]
  set group($column) [make_group $block broadcast$column \
    [$box xMin] $band_bottom [$box xMax] $strip_top]
}
set broadcast_pattern {^u_broadcast([0-7])\.}
set count 0
foreach inst [$block getInsts] {
  if {[regexp $broadcast_pattern [$inst getName] -> slice]} {
    $group([expr {$slice / 2}]) addInst $inst
    incr count
  }
}
puts "Broadcast registers bounded to their columns: $count"
