set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# FEED POINTS
# Each rail gets a bump every 40 um on every other one of its M9 straps. The
# VSS rows sit half a pitch above the VDD rows, and the first VDD row lies
# over the strip, so that both rails feed the strip, which draws most of the
# top's own current.
set pitch $::env(BUMP_PITCH)
set points [open $::env(REPORTS_DIR)/bumps.tsv w]
puts $points "net\tlayer\tx_um\ty_um\tstrap_bottom_um\tstrap_top_um"
foreach net {VDD VSS} first_row [list $::env(BUMP_ROW) [expr {$::env(BUMP_ROW) + $pitch / 2.0}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict set straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set count 0
  foreach x [lsort -real [dict keys $straps]] {
    lassign [dict get $straps $x] bottom top
    if {$count % 2 == 0} {
      for {set y $first_row} {$y < $die_top} {set y [expr {$y + $pitch}]} {
        puts $points [format "%s\tM9\t%.3f\t%.3f\t%.3f\t%.3f" $net $x $y $bottom $top]
      }
    }
    incr count
  }
  if {$count < 2} {
    close $points
    utl::error FLW 104 "Net $net has $count M9 straps, too few to hold its bumps."
  }
}
close $points
