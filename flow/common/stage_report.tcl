source [file join [file dirname [info script]] stage_load.tcl]
set block [ord::get_db_block]

# PARASITICS
switch $::env(STAGE_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    set spef [file rootname $::env(STAGE_REPORT)].spef
    extract_parasitics -ext_model_file $::env(STAGE_RULES)
    write_spef $spef
    read_spef $spef
  }
  default {
    error "Unknown parasitics '$::env(STAGE_PARASITICS)'."
  }
}
stage_constraints

# SLACK BY CORNER
set out [open $::env(STAGE_REPORT) w]
puts $out [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
foreach scene [sta::scenes] {
  set values {}
  foreach side {max min} {
    lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  }
  puts $out [format "%-8s %10.1f %10.1f %10.1f %10.1f" [$scene name] {*}$values]
}

# LIMITS
puts $out [format "limit violations: slew %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# CELLS
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
}
puts $out [format "cells %d, area %.1f um2 without taps and fill" $cells $area]
close $out

# FAILING ENDPOINTS
# Every endpoint that misses setup at the slow corner, with its worst path,
# for the path classes of the specification (scripts/path_classes.py).
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set failing [open [file join [file dirname $::env(STAGE_REPORT)] failing.tsv] w]
puts $failing "slack_ps\tstart\tstart_clock\tend\tend_clock"
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  set ends {}
  foreach side {startpoint endpoint} {
    set object [get_property $path $side]
    set clock [get_property $path ${side}_clock]
    lappend ends [get_full_name $object] [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
  }
  puts $failing [format "%.1f\t%s" [expr {[get_property $path slack] * $to_ps}] [join $ends \t]]
}
close $failing

# DETAIL
set detail $::env(STAGE_DETAIL)
report_clock_skew -setup -digits 1 > $detail
report_clock_skew -hold -digits 1 >> $detail
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $detail
  report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $detail
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $detail
report_design_area >> $detail
