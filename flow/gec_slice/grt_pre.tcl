# LAYER CAPACITY
# M6 keeps its full capacity, because a third of it is already closed by the
# bands for the top and the rest carries long wires only. With the platform's
# quarter there, global routing overflowed on M6 alone. The layers below keep
# about that quarter, in the set that left the least overflow of those tried.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.0

# SRAM PIN ACCESS
# A via up to M5 on an SRAM pin leaves an M4 stub whose minimum-area patch
# reaches into the macro and shorts its supply rails. M5 is closed over each
# pin column, so that the pins are reached on M4 from the channel. A column
# that an M5 strap already covers needs no blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set margin [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set left ""
  set right ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set left [expr {$left eq "" ? [$box xMin] : min($left, [$box xMin])}]
    set right [expr {$right eq "" ? [$box xMax] : max($right, [$box xMax])}]
  }
  set left [expr {$left - $margin}]
  set right [expr {$right + $margin}]
  set covered 0
  foreach strap $straps {
    if {[lindex $strap 0] < $right && [lindex $strap 1] > $left} {
      set covered 1
    }
  }
  if {!$covered} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 $left [$box yMin] $right [$box yMax]
  }
}
