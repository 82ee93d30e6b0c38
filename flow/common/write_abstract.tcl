foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# LAYOUT VIEW
# The routing bands that the block leaves to the top are obstructions in the
# block's own flow. They go before the abstract is written, so that the top
# sees free tracks there and not blocked ones.
if {[info exists ::env(ABSTRACT_LEF)]} {
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $::env(RESERVED_LAYER)} {
      lappend bands [list [$box yMin] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $::env(ABSTRACT_LEF)
}

# ROUTED LAYOUT VIEW
# The stock view of a routed block grows every wire, which covers the pins.
# Its obstructions on the metal layers are replaced: the closed layers over
# the whole die, the pin layer above the pins, and the reserved layer outside
# the bands and the supply straps, which are the block's supply pins. The gap
# beside a strap is one spacing, so that no wire of the block fits into it.
if {[info exists ::env(ABSTRACT_LEF)] && [info exists ::env(ABSTRACT_CLOSED_LAYERS)]} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pin_layer $::env(ABSTRACT_PIN_LAYER)
  set reserved $::env(RESERVED_LAYER)
  set spacing [[[ord::get_db_tech] findLayer $reserved] getSpacing]

  set pin_top [$die yMin]
  set open $bands
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND} && $layer eq $reserved} {
          lappend open [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        } elseif {$layer eq $pin_layer} {
          set pin_top [expr {max($pin_top, [$box yMax])}]
        }
      }
    }
  }

  # Rows of the reserved layer between the open ones
  set closed {}
  set bottom [$die yMin]
  foreach range [lsort -integer -index 0 $open] {
    lassign $range low high
    if {$low > $bottom} {
      lappend closed [list $bottom $low]
    }
    set bottom [expr {max($bottom, $high)}]
  }
  if {$bottom < [$die yMax]} {
    lappend closed [list $bottom [$die yMax]]
  }
  lappend rows {*}[lmap layer $::env(ABSTRACT_CLOSED_LAYERS) {list $layer [$die yMin] [$die yMax]}]
  lappend rows [list $pin_layer [expr {$pin_top + round(0.1 * $dbu)}] [$die yMax]]
  foreach range $closed {
    lappend rows [list $reserved {*}$range]
  }

  set obstructions ""
  set current ""
  foreach row $rows {
    lassign $row layer low high
    if {$layer ne $current} {
      append obstructions "    LAYER $layer ;\n"
      set current $layer
    }
    append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {[$die xMin] / double($dbu)}] \
      [expr {$low / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {$high / double($dbu)}]]
  }

  # The stock obstructions of the other layers stay.
  set replaced [concat $::env(ABSTRACT_CLOSED_LAYERS) $pin_layer $reserved]
  set file [open $::env(ABSTRACT_LEF)]
  set lines [split [read $file] "\n"]
  close $file
  set text ""
  set inside 0
  set keep 1
  foreach line $lines {
    if {$line eq "  OBS"} {
      set inside 1
    } elseif {$inside && $line eq "  END"} {
      append text $obstructions
      set inside 0
    } elseif {$inside && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set keep [expr {$layer ni $replaced}]
    }
    if {!$inside || $line eq "  OBS" || $keep} {
      append text $line "\n"
    }
  }
  set file [open $::env(ABSTRACT_LEF) w]
  puts -nonewline $file [string trimright $text "\n"]
  puts $file ""
  close $file
}

# TIMING VIEW
# One corner a session, from the constraints' view mode, which has no driving
# cells on the ports. A routed block is extracted and timed with its tree.
if {[info exists ::env(ABSTRACT_LIB)]} {
  source $::env(ABSTRACT_RC)
  if {[info exists ::env(ABSTRACT_RULES)]} {
    set spef [file rootname $::env(ABSTRACT_LIB)].spef
    extract_parasitics -ext_model_file $::env(ABSTRACT_RULES)
    write_spef $spef
    read_spef $spef
    file delete $spef
    set ::clock_tree_built 1
    read_sdc $::env(ABSTRACT_SDC)
    set_propagated_clock [all_clocks]
  } else {
    read_sdc $::env(ABSTRACT_SDC)
    estimate_parasitics -placement
  }
  write_timing_model -library_name $::env(ABSTRACT_NAME) $::env(ABSTRACT_LIB)
}
