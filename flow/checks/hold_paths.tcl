# WORST HOLD ENDPOINTS BY CLASS
# One corner and one mode a session, on sign-off's parasitics, as sign-off
# loads them, so that the port budgets count from that corner's mean arrival.
foreach library $::env(HOLD_LIBS) {
  read_liberty $library
}
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

proc path_class {start end} {
  if {[regexp {^u_slice[0-7]/} $end]} {
    return strip_to_partition
  }
  if {[regexp {^u_slice[0-7]/} $start]} {
    return partition_to_strip
  }
  if {[regexp {/SI$} $end] || [string match scan_* $start]} {
    return scan
  }
  if {[regexp {u_sync|_sync\.} $end]} {
    return synchronizer
  }
  if {[string first / $start] < 0} {
    return port_to_strip
  }
  if {[string first / $end] < 0} {
    return strip_to_port
  }
  return strip_internal
}

proc path_row {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return [list [get_property $path_end slack] [path_class $start $end] $start $end]
}

set rows [lmap path_end [find_timing_paths -path_delay min -group_path_count $::env(HOLD_PATHS) \
  -endpoint_path_count 1 -sort_by_slack] {path_row $path_end}]
set rows [lsort -real -index 0 $rows]

# The partition pins lie far down the list, so their worst is asked for apart.
set pins_in [get_pins -of_objects [get_cells -filter "ref_name == gec_slice" *] -filter "direction == input"]
set pins_out [get_pins -of_objects [get_cells -filter "ref_name == gec_slice" *] -filter "direction == output"]
set worst {}
foreach path_end [concat [find_timing_paths -path_delay min -to $pins_in -sort_by_slack] \
    [find_timing_paths -path_delay min -from $pins_out -sort_by_slack]] {
  set row [path_row $path_end]
  dict set worst [lindex $row 1] $row
}
foreach row $rows {
  if {![dict exists $worst [lindex $row 1]]} {
    dict set worst [lindex $row 1] $row
  }
}

set out [open $::env(HOLD_OUT) w]
puts $out "worst $::env(HOLD_COUNT) hold endpoints, $::env(HOLD_MODE) at $::env(HOLD_CORNER) (ps)"
foreach row [lrange $rows 0 [expr {$::env(HOLD_COUNT) - 1}]] {
  puts $out [format "%8.2f  %-18s %s -> %s" {*}$row]
}
puts $out "worst of each class (ps)"
foreach class {port_to_strip strip_to_port strip_to_partition partition_to_strip synchronizer scan strip_internal} {
  if {[dict exists $worst $class]} {
    puts $out [format "%8.2f  %-18s %s -> %s" {*}[dict get $worst $class]]
  } else {
    puts $out [format "%8s  %-18s none among the %d worst endpoints" - $class $::env(HOLD_PATHS)]
  }
}
close $out
