read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# OBSTRUCTIONS
# The stock view closes every layer in use over the whole die, which covers
# the pins as well. The pin layer is closed above the pins only, and the
# supply layer outside its straps only, with one spacing beside each strap,
# so that every pin can be reached.
set pin_layer $::env(HANDOFF_PIN_LAYER)
set supply_layer $::env(HANDOFF_SUPPLY_LAYER)
set spacing [[[ord::get_db_tech] findLayer $supply_layer] getSpacing]
set pin_top [$die yMin]
set straps {}
set strap_bottom [$die yMax]
set strap_top [$die yMin]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND} && $layer eq $supply_layer} {
        lappend straps [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        set strap_bottom [expr {min($strap_bottom, [$box yMin] - $spacing)}]
        set strap_top [expr {max($strap_top, [$box yMax] + $spacing)}]
      } elseif {$layer eq $pin_layer} {
        set pin_top [expr {max($pin_top, [$box yMax])}]
      }
    }
  }
}
if {[llength $straps] == 0} {
  error "The design has no supply strap on $supply_layer."
}

# Boxes in database units, {layer xMin yMin xMax yMax}
set boxes [list [list $pin_layer [$die xMin] [expr {$pin_top + round(0.1 * $dbu)}] [$die xMax] [$die yMax]]]
set left [$die xMin]
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap low high
  if {$low > $left} {
    lappend boxes [list $supply_layer $left [$die yMin] $low [$die yMax]]
  }
  set left [expr {max($left, $high)}]
}
if {$left < [$die xMax]} {
  lappend boxes [list $supply_layer $left [$die yMin] [$die xMax] [$die yMax]]
}
if {$strap_bottom > [$die yMin]} {
  lappend boxes [list $supply_layer [$die xMin] [$die yMin] [$die xMax] $strap_bottom]
}
if {$strap_top < [$die yMax]} {
  lappend boxes [list $supply_layer [$die xMin] $strap_top [$die xMax] [$die yMax]]
}
foreach box $boxes {
  set layer [lindex $box 0]
  append replacement($layer) [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
    {*}[lmap value [lrange $box 1 end] {expr {$value / double($dbu)}}]]
}

# The other layers keep the stock obstructions.
set file [open $lef]
set lines [split [string trimright [read $file] \n] \n]
close $file
set text ""
set inside 0
set skip 0
foreach line $lines {
  if {$line eq "  OBS"} {
    set inside 1
  } elseif {$inside && $line eq "  END"} {
    set inside 0
    set skip 0
  } elseif {$inside && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set skip [info exists replacement($layer)]
    if {$skip} {
      append text $line \n $replacement($layer)
      unset replacement($layer)
      continue
    }
  }
  if {!$skip} {
    append text $line \n
  }
}
if {[array size replacement] > 0} {
  error "The stock view has no obstruction on [array names replacement]."
}
set file [open $lef w]
puts -nonewline $file $text
close $file
puts "HANDOFF [llength $boxes] obstructions on $pin_layer and $supply_layer"
