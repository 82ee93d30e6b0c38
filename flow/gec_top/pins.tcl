set block [ord::get_db_block]

# RELEASE 2.1 PINS
# The grade takes release 2.1's place in the chip, so every signal pin goes
# exactly where release 2.1's final DEF has it: the stretches by column and
# the middle groups of the specification's pin plan, and the order within
# each. The list is written from that DEF by flow/checks/top_pins.py.
set places {}
set list [open $::env(TOP_PIN_LIST)]
while {[gets $list line] >= 0} {
  if {[lindex $line 0] ne "pin" || [lindex $line 1] in {VDD VSS}} {
    continue
  }
  lassign $line - name layer x0 y0 x1 y1
  if {[dict exists $places $name]} {
    utl::error FLW 107 "$::env(TOP_PIN_LIST) gives pin $name more than one shape."
  }
  dict set places $name [list $layer $x0 $y0 $x1 $y1]
}
close $list

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $ports] ne [lsort [dict keys $places]]} {
  utl::error FLW 105 "$::env(TOP_PIN_LIST) does not list every signal port of [$block getName] exactly once."
}

dict for {name shape} $places {
  lassign $shape layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
}

# SOUTH EDGE CHECK
# The flow's own pin placement must leave these pins where they are.
set die_bottom [[$block getDieArea] yMin]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bterm getSigType] ni {POWER GROUND} && [[$bpin getBBox] yMin] != $die_bottom} {
      utl::error FLW 106 "Pin [$bterm getName] is not on the south edge."
    }
    $bpin setPlacementStatus FIRM
  }
}
