# HOLD BUFFER TRIM
# The router's hold repair works in steps of whole buffers and overshoots,
# most at port paths, where one endpoint after another gets a buffer more than
# its slack needs, and buffers sized on estimates can outlast their need once
# the wires are routed. This takes out, last inserted first, every hold buffer
# whose path keeps at least margin (ps) of hold slack without it, and returns
# their count. The slack through a buffer's output is the worst of all ends
# behind it, and a net that a removal joins is timed without wire until it is
# estimated or extracted again, which can only make its hold look worse. With
# apply 0 it only counts the buffers that could go, each on its own.
proc hold_trim {margin {apply 1}} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
      lappend names [list $number [$inst getName]]
    }
  }
  set removed 0
  foreach entry [lsort -integer -decreasing -index 0 $names] {
    set name [lindex $entry 1]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set output [get_pins $name/Y]
    set slack [get_property $output slack_min]
    set delay [expr {[get_property $output arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
    if {$slack - $delay >= $margin} {
      if {$apply} {
        remove_buffers $name
      }
      incr removed
    }
  }
  if {$apply} {
    puts "Hold trim: $removed of [llength $names] hold buffers out, at $margin ps of hold slack"
  }
  return $removed
}
