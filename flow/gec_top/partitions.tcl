set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# PARTITION OUTLINE
set slice_master [[$block findInst u_slice0] getMaster]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
puts "Partition [$slice_master getName]: $slice_width x $slice_height um"

# COLUMN AND ROW POSITIONS
# Columns step on a 0.432 um grid, which holds both the 0.048 um M5 pitch of
# the partition's pins and the 0.054 um site of the rows.
set column_grid 0.432
set row_height 0.27
set column_pitch [expr {ceil(($slice_width + $::env(TOP_CHANNEL)) / $column_grid) * $column_grid}]
set channel [expr {$column_pitch - $slice_width}]
set span [expr {3 * $column_pitch + $slice_width}]
set first_column [expr {round(($core_left + $core_right - $span) / 2.0 / $column_grid) * $column_grid}]
set near_row [expr {$core_bottom + ceil(($::env(TOP_STRIP_HEIGHT) - $core_bottom) / $row_height) * $row_height}]
set far_row [expr {$near_row + ceil(($slice_height + $::env(TOP_CHANNEL)) / $row_height) * $row_height}]
set row_channel [expr {$far_row - $near_row - $slice_height}]

# FIT CHECKS
if {$channel > $::env(TOP_CHANNEL_MAX) || $row_channel > $::env(TOP_CHANNEL_MAX)} {
  utl::error FLW 101 [format "Channels of %.3f and %.3f um exceed %.1f um." $channel $row_channel $::env(TOP_CHANNEL_MAX)]
}
if {$first_column < $core_left || $first_column + $span > $core_right} {
  utl::error FLW 102 [format "Four columns of %.3f um do not fit the core from %.3f to %.3f um." \
    $span $core_left $core_right]
}
if {$far_row + $slice_height > $core_top} {
  utl::error FLW 103 [format "The far row ends at %.3f um, above the core top at %.3f um." \
    [expr {$far_row + $slice_height}] $core_top]
}
puts [format "Columns at %.3f um pitch (channel %.3f um), rows at %.3f and %.3f um (channel %.3f um)" \
  $column_pitch $channel $near_row $far_row $row_channel]

# PLACE THE EIGHT PARTITIONS
# Column c holds u_slice(2c) in the near row and u_slice(2c+1) in the far row.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$first_column + $column * $column_pitch}]
  foreach slice [list [expr {2 * $column}] [expr {2 * $column + 1}]] y [list $near_row $far_row] {
    place_macro -macro_name u_slice$slice -location [list $x $y] -orientation R0 -exact
    [$block findInst u_slice$slice] setPlacementStatus FIRM
  }
}
