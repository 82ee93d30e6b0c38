# FAILING ENDPOINTS
# Every endpoint below the margin with its worst path, one corner and mode a
# session, on a database and the parasitics that sign-off extracted from it.
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set margin [expr {$::env(CHECK_MARGIN_PS) / $to_ps}]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]

proc pin_or_port {object} {
  if {$object eq ""} {
    return "-"
  }
  return [get_full_name $object]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}

set out [open $::env(CHECK_OUT) w]
puts $out "slack_ps\tstart\tstart_clock\tend\tend_clock"
foreach path $paths {
  set slack [get_property $path slack]
  puts $out [format "%.1f\t%s\t%s\t%s\t%s" [expr {$slack * $to_ps}] \
    [pin_or_port [get_property $path startpoint]] [clock_name [get_property $path startpoint_clock]] \
    [pin_or_port [get_property $path endpoint]] [clock_name [get_property $path endpoint_clock]]]
}
close $out
puts "PATHS [llength $paths] endpoints below $::env(CHECK_MARGIN_PS) ps"
