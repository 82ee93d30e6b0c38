source flow/common/stage_load.tcl
source flow/common/eco_route.tcl
source flow/common/hold_trim.tcl
set block [ord::get_db_block]
set_dont_use $::env(ECO_DONT_USE)

# REPAIR MARGINS
# Setup aims past zero only by what extraction and sign-off may differ. Hold
# aims at the largest gap between this stage's view and sign-off over every
# endpoint within 10 ps of the margin (make hold-gap-gec_slice), and 2 ps
# more, because a lower margin brings other endpoints to it. On release
# 2.0's first layout that gap was 2.0 ps at FF (run r21), against 6.2 ps on
# the planned clock structure of run r17, for which the margin was 6.5 ps.
# Both corners are loaded here, so the register that stands for the mean at
# FF is not the one that sign-off picks. Slew and load keep the flow's
# margins (percent), because rerouted nets can come out longer.
set setup_margin 5
set hold_margin 4.5
set limit_margin 20

# WHAT IS LEFT
proc eco_state {} {
  set state {}
  foreach side {max min} {
    set worst 1e9
    foreach scene [sta::scenes] {
      set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
    dict set state $side $worst
  }
  dict set state limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  return $state
}

# Extracts the layout and reads the constraints again on its parasitics.
proc eco_extract {name} {
  set spef [file dirname $::env(ECO_DRC)]/$name.spef
  extract_parasitics -ext_model_file $::env(STAGE_RULES)
  write_spef $spef
  read_spef $spef
  stage_constraints
}

eco_extract before
set state [eco_state]
puts [format "ECO start: setup %.1f ps, hold %.1f ps, limit violations %d" {*}[dict values $state]]
set spare [hold_trim $hold_margin 0]
puts "ECO start: $spare hold buffers that the routed layout does not need"

if {[dict get $state max] >= 0 && [dict get $state min] >= $hold_margin && [dict get $state limits] == 0
    && $spare == 0} {
  puts "ECO: nothing to repair, the routed database passes unchanged."
  write_db $::env(ECO_DB)
  exit
}

# FILLERS OUT
# The fillers go first, so that repair has room. They are put back with the
# masters that the route step used.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers

# TRIM AND REPAIR
# The global routes follow every edit and then lead the detailed router to
# the changed nets only. Nets that the trims join are known again only after
# routing, so each round routes and extracts. The trim times a joined net
# without wire, which keeps buffers that the routed wire makes spare, so the
# second round trims again, and the third only repairs what is left.
set round 0
while {$round < 3 && (($round < 2 && [hold_trim $hold_margin 0] > 0) || [dict get $state max] < 0
    || [dict get $state min] < $hold_margin || [dict get $state limits] > 0)} {
  incr round
  set snapshot [layout_snapshot]
  global_route -start_incremental
  if {$round < 3} {
    hold_trim $hold_margin
  }
  if {[dict get $state limits] > 0} {
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  }
  if {[dict get $state max] < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[dict get $state min] < $hold_margin} {
    stage_constraints
    repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_OPTIONS)
  }
  route_changes $snapshot $::env(ECO_DRC)
  eco_extract round$round
  set state [eco_state]
  puts [format "ECO repair round %d: setup %.1f ps, hold %.1f ps, limit violations %d" $round {*}[dict values $state]]
}

# FILL
filler_placement [dict keys $fillers]
global_connect
check_placement
write_db $::env(ECO_DB)

eco_extract after
set state [eco_state]
puts [format "ECO end: setup %.1f ps, hold %.1f ps, limit violations %d" {*}[dict values $state]]
