# FLOW HOLD SLACK BY ENDPOINT
# Both corners in one session and the flow mode, as every repair of the flow
# times the design, on the flow's own extraction.
source [file join [file dirname [info script]] .. common stage_load.tcl]

set spef $::env(HOLD_GAP_OUT)/flow.spef
extract_parasitics -ext_model_file $::env(STAGE_RULES)
write_spef $spef
read_spef $spef
stage_constraints

# ENDPOINTS BELOW THE THRESHOLD
# The search is bounded, so a count that reaches the bound stops the run
# rather than leave endpoints out.
set below $::env(HOLD_GAP_BELOW)
set limit 1000000
set out [open $::env(HOLD_GAP_OUT)/flow_hold.tsv w]
foreach scene [sta::scenes] {
  set name [$scene name]
  set paths [find_timing_paths -path_delay min -scenes $name -slack_max $below -group_path_count $limit \
    -endpoint_path_count 1]
  if {[llength $paths] >= $limit} {
    error "$limit hold endpoints at $name below $below ps, the search may have left some out"
  }

  # An endpoint that two clocks capture comes once for each, so its worst is kept.
  set worst {}
  foreach path_end $paths {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {$slack >= $below} {
      continue
    }
    if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
      dict set worst $endpoint $slack
    }
  }
  dict for {endpoint slack} $worst {
    puts $out [format "%s\t%s\t%.3f" $name $endpoint $slack]
  }
  puts "$name: [dict size $worst] hold endpoints below $below ps"
}
close $out
