# M6 BANDS FOR THE TOP
# A band in every period of M6 is closed to this block's own routing, so that
# the top can jog its buses over the block there. Together the bands hold a
# third of the M6 tracks, and each spans the full width of the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set core [$block getCoreArea]

set period [expr {round($::env(M6_BAND_PERIOD) * $dbu)}]
set height [expr {round($::env(M6_BAND_HEIGHT) * $dbu)}]
set bands 0
for {set bottom [$core yMin]} {$bottom < [$die yMax]} {incr bottom $period} {
  set top [expr {min($bottom + $height, [$die yMax])}]
  odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $top
  incr bands
}
puts "M6 bands reserved for the top: $bands"
