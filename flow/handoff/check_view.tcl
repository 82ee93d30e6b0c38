foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}

# TIMING VIEW
if {[info exists ::env(HANDOFF_VIEW)]} {
  read_liberty $::env(HANDOFF_VIEW)
  set cell [get_lib_cells -quiet $::env(HANDOFF_VIEW_CELL)]
  if {$cell eq ""} {
    error "$::env(HANDOFF_VIEW) holds no cell $::env(HANDOFF_VIEW_CELL)."
  }
  set pins [llength [get_lib_pins -of_objects $cell]]
  set arcs [llength [$cell timing_arc_sets]]
  if {$pins == 0 || $arcs == 0} {
    error "$::env(HANDOFF_VIEW_CELL) has $pins pins and $arcs timing arc sets."
  }
  puts "HANDOFF view $::env(HANDOFF_VIEW_CELL): $pins pins, $arcs timing arc sets"
}

# CONSTRAINTS
# A reference pin that matches nothing is only a warning to the reader, so
# each one is looked up.
if {[info exists ::env(HANDOFF_CHECK_SDC)]} {
  read_db $::env(HANDOFF_DB)
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_CHECK_SDC)
  set file [open $::env(HANDOFF_CHECK_SDC)]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
  close $file
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    if {[get_pins -quiet $name] eq ""} {
      error "Reference pin $name of $::env(HANDOFF_CHECK_SDC) is not in the design."
    }
  }
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    error "$::env(HANDOFF_CHECK_SDC) defines no clock."
  }
  puts [format "HANDOFF constraints %s at %s: clocks %s, %d reference pins, setup %.1f ps, hold %.1f ps" \
    [file tail $::env(HANDOFF_CHECK_SDC)] $::env(HANDOFF_CORNER) [join $clocks ,] [llength $references] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
