set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PIN ORDER
set order_file [open $::env(PIN_ORDER_FILE)]
set pins {}
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend pins "$bus\[$bit\]"
    }
  } else {
    lappend pins $line
  }
}
close $order_file

# Every signal port is listed exactly once.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $ports] ne [lsort $pins]} {
  error "The pin order file does not list every port of [$block getName] exactly once."
}

# SOUTH EDGE
# Pins stand five M5 tracks apart, centered on the edge.
set track_pitch 0.048
set track_offset 0.012
set pin_pitch [expr {5 * $track_pitch}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set first_x [expr {$die_left + ($die_width - [llength $pins] * $pin_pitch + $pin_pitch) / 2.0}]
set first_x [expr {$track_offset + round(($first_x - $track_offset) / $track_pitch) * $track_pitch}]
set south [expr {[$die yMin] / double($dbu)}]

set x $first_x
foreach pin $pins {
  place_pin -pin_name $pin -layer M5 -location [list $x $south] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

# PIN LIST FOR THE TOP
set pin_file [open $::env(REPORTS_DIR)/pins.tsv w]
puts $pin_file "pin\tlayer\tx_um\ty_um"
foreach pin $pins {
  set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $pin_file [format "%s\t%s\t%.3f\t%.3f" $pin [[$box getTechLayer] getName] $x $y]
}
close $pin_file
