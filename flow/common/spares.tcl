# The nearest free slot to (x, y) in database units for a cell of width sites,
# which it then takes from the free lists. Given the lowest and highest row
# origins that the cluster uses so far, it searches only those rows and the
# one below and above them. Returns {row site}, or {} where no row has room.
proc spare_take_slot {rows_name free_name x y width {used {}}} {
  upvar 1 $rows_name rows $free_name free
  set order {}
  set index 0
  foreach row $rows {
    lassign $row row_x row_y sites site_width height
    if {$used ne {} && ($row_y < [lindex $used 0] - $height || $row_y > [lindex $used 1] + $height)} {
      incr index
      continue
    }
    lappend order [list [expr {abs($row_y + $height / 2.0 - $y)}] $index]
    incr index
  }

  set best {}
  set best_cost inf
  foreach candidate [lsort -real -index 0 $order] {
    lassign $candidate row_distance index
    if {$row_distance >= $best_cost} {
      break
    }
    lassign [lindex $rows $index] row_x row_y sites site_width
    set wanted [expr {round(($x - $row_x) / double($site_width) - $width / 2.0)}]
    foreach span $free($index) {
      lassign $span first last
      if {$last - $first < $width} {
        continue
      }
      set site [expr {min(max($wanted, $first), $last - $width)}]
      set cost [expr {abs($row_x + ($site + $width / 2.0) * $site_width - $x) + $row_distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $index $site]
      }
    }
  }
  if {$best eq {}} {
    return {}
  }

  lassign $best index site
  set spans {}
  foreach span $free($index) {
    lassign $span first last
    if {$site >= $first && $site + $width <= $last} {
      if {$site > $first} {
        lappend spans [list $first $site]
      }
      if {$site + $width < $last} {
        lappend spans [list [expr {$site + $width}] $last]
      }
    } else {
      lappend spans $span
    }
  }
  set free($index) $spans
  return $best
}

# The bins round a candidate at a grid corner that can hold a cell within
# radius of it, as a flat list of di dj whole, whole being 1 for a bin that
# lies entirely within radius.
proc spare_offsets {radius step} {
  set span [expr {int(ceil($radius / double($step)))}]
  set offsets {}
  for {set di [expr {-$span - 1}]} {$di <= $span} {incr di} {
    set far_x [expr {max(abs($di), abs($di + 1)) * $step}]
    set near_x [expr {$di in {-1 0} ? 0 : min(abs($di), abs($di + 1)) * $step}]
    for {set dj [expr {-$span - 1}]} {$dj <= $span} {incr dj} {
      set far_y [expr {max(abs($dj), abs($dj + 1)) * $step}]
      set near_y [expr {$dj in {-1 0} ? 0 : min(abs($dj), abs($dj + 1)) * $step}]
      if {$near_x + $near_y <= $radius} {
        lappend offsets $di $dj [expr {$far_x + $far_y <= $radius}]
      }
    }
  }
  return $offsets
}

# The number of uncovered cells within radius of the candidate at corner
# (i, j), point (x, y). With take set, they are also removed from the bins.
proc spare_count {bins_name i j x y offsets radius {take 0}} {
  upvar 1 $bins_name bins
  set count 0
  foreach {di dj whole} $offsets {
    set key [expr {$i + $di}],[expr {$j + $dj}]
    if {![info exists bins($key)]} {
      continue
    }
    if {$whole} {
      incr count [expr {[llength $bins($key)] / 2}]
      if {$take} {
        unset bins($key)
      }
      continue
    }
    set rest {}
    foreach {cell_x cell_y} $bins($key) {
      if {abs($cell_x - $x) + abs($cell_y - $y) <= $radius} {
        incr count
      } else {
        lappend rest $cell_x $cell_y
      }
    }
    if {$take && $rest eq {}} {
      unset bins($key)
    } elseif {$take} {
      set bins($key) $rest
    }
  }
  return $count
}

# SETTINGS
foreach name {SPARE_REACH SPARE_MIN_SHARE SPARE_CLUSTER SPARE_TIE SPARE_CLOCK} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "Spare cells: $name is not set."
  }
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {![string is double -strict $::env(SPARE_REACH)] || $::env(SPARE_REACH) <= 0} {
  error "Spare cells: SPARE_REACH is $::env(SPARE_REACH) um."
}
if {![string is double -strict $::env(SPARE_MIN_SHARE)] || $::env(SPARE_MIN_SHARE) < 0
    || $::env(SPARE_MIN_SHARE) >= 100} {
  error "Spare cells: SPARE_MIN_SHARE is $::env(SPARE_MIN_SHARE) %."
}
set reach [expr {double($::env(SPARE_REACH)) * $dbu}]
set min_share [expr {double($::env(SPARE_MIN_SHARE))}]

set cluster_cells {}
foreach word $::env(SPARE_CLUSTER) {
  if {![regexp {^(\w+):(\w+):([0-9]+)$} $word -> kind master_name count]} {
    error "Spare cells: '$word' in SPARE_CLUSTER is not kind:master:count."
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "Spare cells: no master $master_name is loaded."
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend cluster_cells [list ${kind}_$k $master [$master getWidth]]
  }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  error "Spare cells: no tie master $::env(SPARE_TIE) is loaded."
}
if {[$tie_master getType] ne "CORE_TIELOW"} {
  error "Spare cells: $::env(SPARE_TIE) is a [$tie_master getType] cell, not a tie-low cell."
}
set tie_outputs {}
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    lappend tie_outputs [$mterm getName]
  }
}
if {[llength $tie_outputs] != 1} {
  error "Spare cells: tie master $::env(SPARE_TIE) has [llength $tie_outputs] outputs, not one."
}
set clock_port [$block findBTerm $::env(SPARE_CLOCK)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "Spare cells: no net on clock port $::env(SPARE_CLOCK)."
}
set clock_net [$clock_port getNet]

# The widest cell goes first, because it is the hardest to fit near the
# centroid, and the others fill in round it, largest first.
lappend cluster_cells [list tie $tie_master [$tie_master getWidth]]
set cluster_cells [lsort -integer -decreasing -index 2 $cluster_cells]
set cluster_area 0
foreach cell $cluster_cells {
  set master [lindex $cell 1]
  set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight]}]
}

# STANDARD CELLS
# As in the spare check, every cell in rows counts but the taps and fill.
set cell_area 0
set cell_centres {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "Spare cells: [$inst getName] is already in the design."
  }
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || ![$inst isPlaced]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  set box [$inst getBBox]
  lappend cell_centres [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $inst]
}
if {[llength $cell_centres] == 0} {
  error "Spare cells: the block has no placed standard cells."
}

# ROWS
set rows {}
set rows_at {}
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  if {[$row getDirection] ne "HORIZONTAL" || [$row getSpacing] != [$site getWidth]} {
    error "Spare cells: row [$row getName] is not a horizontal row of abutting sites."
  }
  dict lappend rows_at $row_y [llength $rows]
  lappend rows [list $row_x $row_y [$row getSiteCount] [$site getWidth] [$site getHeight] [$row getOrient]]
}
if {[llength $rows] == 0} {
  error "Spare cells: the block has no rows."
}
lassign [lindex $rows 0] row_x row_base sites site_width row_height
foreach row $rows {
  if {[lindex $row 3] != $site_width || [lindex $row 4] != $row_height
      || ([lindex $row 1] - $row_base) % $row_height != 0} {
    error "Spare cells: the rows are not of one site on one grid."
  }
}

# TAKEN SITES
# Every placed instance, the halo around each block and every placement
# blockage, soft ones included, take the sites that they overlap.
set boxes {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set taken {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  for {set y [expr {$row_base + (($y0 - $row_base) / $row_height) * $row_height}]} {$y < $y1} {incr y $row_height} {
    if {![dict exists $rows_at $y]} {
      continue
    }
    foreach index [dict get $rows_at $y] {
      lassign [lindex $rows $index] row_x row_y sites site_width
      set first [expr {max(0, ($x0 - $row_x) / $site_width)}]
      set last [expr {min($sites, ($x1 - $row_x + $site_width - 1) / $site_width)}]
      if {$first < $last} {
        dict lappend taken $index [list $first $last]
      }
    }
  }
}

# FREE SITES
for {set index 0} {$index < [llength $rows]} {incr index} {
  set spans {}
  set next 0
  if {[dict exists $taken $index]} {
    foreach span [lsort -integer -index 0 [dict get $taken $index]] {
      lassign $span first last
      if {$first > $next} {
        lappend spans [list $next $first]
      }
      set next [expr {max($next, $last)}]
    }
  }
  set sites [lindex $rows $index 2]
  if {$next < $sites} {
    lappend spans [list $next $sites]
  }
  set free_sites($index) $spans
}

# CANDIDATES
# A cluster may aim at a corner of the 2 um grid where the four bins round it
# hold twice the cluster's sites free, which keeps its cells close together.
set step [expr {2 * $dbu}]
set x_origin [$core xMin]
set y_origin [$core yMin]
set cluster_sites 0
foreach cell $cluster_cells {
  incr cluster_sites [expr {([lindex $cell 2] + $site_width - 1) / $site_width}]
}
array unset free_bins
for {set index 0} {$index < [llength $rows]} {incr index} {
  lassign [lindex $rows $index] row_x row_y sites site_width height
  set j [expr {int(floor(($row_y + $height / 2.0 - $y_origin) / $step))}]
  foreach span $free_sites($index) {
    set x_low [expr {$row_x + [lindex $span 0] * $site_width}]
    set x_high [expr {$row_x + [lindex $span 1] * $site_width}]
    for {set i [expr {int(floor(($x_low - $x_origin) / double($step)))}]} {$x_origin + $i * $step < $x_high} {incr i} {
      set overlap [expr {min($x_high, $x_origin + ($i + 1) * $step) - max($x_low, $x_origin + $i * $step)}]
      if {$overlap > 0} {
        incr free_bins($i,$j) [expr {$overlap / $site_width}]
      }
    }
  }
}
set candidates {}
for {set j 0} {$y_origin + $j * $step <= [$core yMax]} {incr j} {
  for {set i 0} {$x_origin + $i * $step <= [$core xMax]} {incr i} {
    set room 0
    foreach key [list [expr {$i - 1}],[expr {$j - 1}] $i,[expr {$j - 1}] [expr {$i - 1}],$j $i,$j] {
      if {[info exists free_bins($key)]} {
        incr room $free_bins($key)
      }
    }
    if {$room >= 2 * $cluster_sites} {
      lappend candidates [list $i $j [expr {$x_origin + $i * $step}] [expr {$y_origin + $j * $step}]]
    }
  }
}
if {[llength $candidates] == 0} {
  error "Spare cells: no point of the core has room for a cluster."
}

# GREEDY COVER
# Each cluster goes where it covers the most cells that no cluster covers yet.
# Once every cell lies within SPARE_REACH of a cluster's aim, clusters are
# added at half the distance, and so on, until the spares reach
# SPARE_MIN_SHARE of the standard-cell area. The gains only fall as cells are
# covered, so a candidate whose gain, counted anew, still heads the queue is
# the best.
set chosen {}
set radius $reach
while {1} {
  array unset open_cells
  foreach centre $cell_centres {
    lassign $centre x y
    lappend open_cells([expr {int(floor(($x - $x_origin) / $step))}],[expr {int(floor(($y - $y_origin) / $step))}]) $x $y
  }
  set offsets [spare_offsets $radius $step]
  set open_count [llength $cell_centres]
  foreach point $chosen {
    incr open_count [expr {-[spare_count open_cells {*}$point $offsets $radius 1]}]
  }
  set queue {}
  set index 0
  foreach candidate $candidates {
    lappend queue [list [expr {-[spare_count open_cells {*}$candidate $offsets $radius]}] $index]
    incr index
  }
  set queue [lsort -integer -index 0 $queue]

  set share [expr {100.0 * [llength $chosen] * $cluster_area / ($cell_area + [llength $chosen] * $cluster_area)}]
  set added 0
  while {$open_count > 0 && ($radius == $reach || $share < $min_share)} {
    while {1} {
      if {[llength $queue] == 0} {
        set gain 0
        break
      }
      lassign [lindex $queue 0] bound index
      set queue [lrange $queue 1 end]
      set gain [spare_count open_cells {*}[lindex $candidates $index] $offsets $radius]
      if {[llength $queue] == 0 || $gain >= -[lindex $queue 0 0]} {
        break
      }
      set at [lsearch -bisect -integer -index 0 $queue [expr {-$gain}]]
      set queue [linsert $queue [expr {$at + 1}] [list [expr {-$gain}] $index]]
    }
    if {$gain == 0} {
      set key [lindex [array names open_cells] 0]
      error [format "Spare cells: %d standard cells, such as one at %.1f %.1f um, have no room for a cluster within %.1f um." \
        $open_count {*}[lmap value [lrange $open_cells($key) 0 1] {expr {$value / $dbu}}] [expr {$radius / $dbu}]]
    }
    lappend chosen [lindex $candidates $index]
    incr open_count [expr {-[spare_count open_cells {*}[lindex $candidates $index] $offsets $radius 1]}]
    incr added
    set share [expr {100.0 * [llength $chosen] * $cluster_area / ($cell_area + [llength $chosen] * $cluster_area)}]
  }

  # MERGES
  # The last clusters of a greedy cover take few cells each. Two clusters
  # give way to one where a single candidate covers every cell that only
  # they cover. In u = x + y and v = x - y the points within reach of a cell
  # form a square, so such a candidate lies in the intersection of the
  # squares of those cells, and the one deepest inside it is taken.
  set merged 0
  while {$radius == $reach} {
    array unset bounds
    foreach centre $cell_centres {
      lassign $centre x y
      set covers {}
      set number 0
      foreach point $chosen {
        if {abs($x - [lindex $point 2]) + abs($y - [lindex $point 3]) <= $reach} {
          lappend covers $number
        }
        incr number
      }
      if {[llength $covers] > 2} {
        continue
      }
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      set key [join $covers ,]
      if {[info exists bounds($key)]} {
        lassign $bounds($key) u_low u_high v_low v_high
        set bounds($key) [list [expr {min($u_low, $u)}] [expr {max($u_high, $u)}] [expr {min($v_low, $v)}] \
          [expr {max($v_high, $v)}]]
      } else {
        set bounds($key) [list $u $u $v $v]
      }
    }

    set spare {}
    for {set a 0} {$a < [llength $chosen]} {incr a} {
      if {![info exists bounds($a)]} {
        set spare $a
      }
    }
    if {$spare ne {}} {
      set chosen [lreplace $chosen $spare $spare]
      incr merged
      continue
    }

    set best {}
    set best_slack -1
    for {set a 0} {$a < [llength $chosen]} {incr a} {
      for {set b [expr {$a + 1}]} {$b < [llength $chosen]} {incr b} {
        set u_low inf
        set u_high -inf
        set v_low inf
        set v_high -inf
        foreach key [list $a $b $a,$b] {
          if {[info exists bounds($key)]} {
            lassign $bounds($key) key_u_low key_u_high key_v_low key_v_high
            set u_low [expr {min($u_low, $key_u_low)}]
            set u_high [expr {max($u_high, $key_u_high)}]
            set v_low [expr {min($v_low, $key_v_low)}]
            set v_high [expr {max($v_high, $key_v_high)}]
          }
        }
        if {$u_high - $u_low > 2 * $reach || $v_high - $v_low > 2 * $reach} {
          continue
        }
        foreach candidate $candidates {
          lassign $candidate i j x y
          set slack [expr {$reach - max(abs($x + $y - ($u_low + $u_high) / 2.0) + ($u_high - $u_low) / 2.0,
            abs($x - $y - ($v_low + $v_high) / 2.0) + ($v_high - $v_low) / 2.0)}]
          if {$slack >= 0 && $slack > $best_slack} {
            set best_slack $slack
            set best [list $a $b $candidate]
          }
        }
      }
    }
    if {$best eq {}} {
      break
    }
    lassign $best a b candidate
    set chosen [lreplace [lreplace $chosen $b $b] $a $a]
    lappend chosen $candidate
    incr merged
  }
  set share [expr {100.0 * [llength $chosen] * $cluster_area / ($cell_area + [llength $chosen] * $cluster_area)}]
  if {$radius == $reach} {
    puts [format "Spare cells: %d clusters aimed within %.1f um of every cell, %d after merging, %.2f%% of the standard-cell area" \
      $added [expr {$radius / $dbu}] [llength $chosen] $share]
  } else {
    puts [format "Spare cells: %d more clusters where cells lie over %.1f um from an aim, %.2f%% of the standard-cell area" \
      $added [expr {$radius / $dbu}] $share]
  }
  if {$share >= $min_share} {
    break
  }
  set radius [expr {$radius / 2.0}]
}

# CLUSTERS
# They are numbered from south to north.
set chosen [lsort -integer -index 1 [lsort -integer -index 0 $chosen]]
set clusters {}
set number 0
foreach point $chosen {
  lassign $point i j target_x target_y
  set name [format spare_%03d $number]

  set tie_net [odb::dbNet_create $block ${name}_tie_low]
  set members {}
  set used {}
  foreach cell $cluster_cells {
    lassign $cell suffix master width
    set width [expr {($width + $site_width - 1) / $site_width}]
    set slot [spare_take_slot rows free_sites $target_x $target_y $width $used]
    if {$slot eq {}} {
      error "Spare cells: no free sites left for ${name}_$suffix next to its cluster."
    }
    lassign $slot index site
    lassign [lindex $rows $index] row_x row_y sites site_width height orient
    if {$used eq {}} {
      set used [list $row_y $row_y]
    } else {
      set used [list [expr {min([lindex $used 0], $row_y)}] [expr {max([lindex $used 1], $row_y)}]]
    }

    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    $inst setOrient $orient
    $inst setLocation [expr {$row_x + $site * $site_width}] $row_y
    $inst setPlacementStatus PLACED

    # Inputs are tied low, and a clock pin joins the clock port's net.
    set clocked 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT" && $suffix eq "tie"} {
        $iterm connect $tie_net
      } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
        set clocked 1
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    lappend members [list $inst $clocked]
  }

  # DONT TOUCH
  # The flops are kept once the tree is built, because their clock pins
  # leave the clock net for the tree and then join a leaf, which dont_touch
  # would refuse.
  foreach member $members {
    lassign $member inst clocked
    if {!$clocked} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  set_dont_touch [$tie_net getName]

  dict set clusters $name $members
  incr number
}
global_connect

# SUPPLIES
set open_supplies {}
dict for {name members} $clusters {
  foreach member $members {
    set inst [lindex $member 0]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
if {[llength $open_supplies] > 0} {
  error "Spare cells: global_connect left [llength $open_supplies] supply pins open, such as [lindex $open_supplies 0]."
}

# PLACEMENT CHECK
# The spares are put on free sites, so a legalization should never be needed.
# Where it is, every spare that it moves is named.
if {[catch {check_placement -verbose} message]} {
  puts "Spare cells: check_placement failed ($message), legalizing."
  set before {}
  dict for {name members} $clusters {
    foreach member $members {
      set inst [lindex $member 0]
      dict set before [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement
  dict for {inst_name location} $before {
    set location_now [[$block findInst $inst_name] getLocation]
    if {$location_now ne $location} {
      puts [format "Spare cells: detailed_placement moved %s from %.3f %.3f to %.3f %.3f um" $inst_name \
        {*}[lmap value [concat $location $location_now] {expr {$value / double($dbu)}}]]
    }
  }
  check_placement -verbose
}

# REPORT
set spare_area 0
set spare_count 0
set centroids {}
set tie_fanouts {}
set worst_offset 0
foreach point $chosen {name members} $clusters {
  set sum_x 0
  set sum_y 0
  set y_low inf
  set y_high -inf
  foreach member $members {
    set box [[lindex $member 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
    set spare_area [expr {$spare_area + [$box dx] * [$box dy]}]
  }
  set count [llength $members]
  incr spare_count $count
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set offset [expr {abs($x - [lindex $point 2]) + abs($y - [lindex $point 3])}]
  set worst_offset [expr {max($worst_offset, $offset)}]
  lappend centroids $x $y $name
  lappend tie_fanouts [expr {[llength [[$block findNet ${name}_tie_low] getITerms]] - 1}]
  puts [format "%s at %.1f %.1f um, %.1f um from its aim: %d cells in %d rows" $name [expr {$x / $dbu}] \
    [expr {$y / $dbu}] [expr {$offset / $dbu}] $count [expr {round(($y_high - $y_low) / $row_height) + 1}]]
}
set tie_fanouts [lsort -integer -unique $tie_fanouts]
puts [format "Spare cells: %d clusters, %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells with the spares; each tie drives %s inputs" \
  [dict size $clusters] $spare_count [expr {$spare_area / double($dbu * $dbu)}] \
  [expr {100.0 * $spare_area / ($cell_area + $spare_area)}] [expr {($cell_area + $spare_area) / double($dbu * $dbu)}] \
  [join [lsort -unique [list [lindex $tie_fanouts 0] [lindex $tie_fanouts end]]] " to "]]

# REACH
# Measured as the spare check does, from each cell's centre to the centroid
# of the nearest cluster's cells.
set worst 0
foreach centre $cell_centres {
  set box [[lindex $centre 2] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  foreach {cluster_x cluster_y name} $centroids {
    set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_name $name
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [list [[lindex $centre 2] getName] $x $y $nearest_name]
  }
}
lassign $worst_cell inst_name x y name
puts [format "Spare cells: every standard cell lies within %.1f um of a cluster's centroid, the farthest being %s at %.1f %.1f um from %s (aims up to %.1f um off)" \
  [expr {$worst / $dbu}] $inst_name [expr {$x / $dbu}] [expr {$y / $dbu}] $name [expr {$worst_offset / $dbu}]]
