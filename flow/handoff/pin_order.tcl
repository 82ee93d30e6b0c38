read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# FINAL PINS
# Each signal pin with its shape's center and the die edge nearest to it,
# ordered around the die from the south-west corner.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$y - [$die yMin]}] south [expr {[$die xMax] - $x}] east \
    [expr {[$die yMax] - $y}] north [expr {$x - [$die xMin]}] west]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  set position [dict get {south 0 east 1 north 2 west 3} $side]
  switch $side {
    south { set along $x }
    east { set along $y }
    north { set along [expr {-$x}] }
    west { set along [expr {-$y}] }
  }
  lappend rows [list $position $along [$bterm getName] [[$box getTechLayer] getName] \
    [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] $side]
}
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set out [open $::env(HANDOFF_OUT) w]
puts $out [join {pin layer x_um y_um side} \t]
foreach row $rows {
  puts $out [join [lrange $row 2 end] \t]
}
close $out

# AGAINST PLACEMENT
# The placed pin list is written in the order of the pin order file, so the
# final order and every position must equal it line by line.
set file [open $::env(HANDOFF_PLACED_PINS)]
set placed [lrange [split [string trim [read $file]] \n] 1 end]
close $file
if {[llength $placed] != [llength $rows]} {
  error "The final database has [llength $rows] signal pins, the placed list [llength $placed]."
}
foreach line $placed row $rows {
  if {[lrange [split $line \t] 0 3] ne [lrange $row 2 5]} {
    error "Final pin '[join [lrange $row 2 5]]' differs from placed pin '[join [split $line \t]]'."
  }
}
puts "HANDOFF [llength $rows] signal pins in the order and at the positions of placement"
