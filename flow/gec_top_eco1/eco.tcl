source flow/common/stage_load.tcl
source flow/common/eco_route.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(ECO_DONT_USE)

# REPAIR MARGINS
# The margins of release 1.2's own ECO stage, so that the new paths meet
# sign-off as the old ones do.
set setup_margin 5
set hold_margin 6.5
set repair_rounds 3

# Returns the worst setup and hold slack over both corners and the count of
# limit violations.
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

proc eco_report {label} {
  set state [eco_state]
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, limit violations %d" $label \
    [dict get $state max] [dict get $state min] [dict get $state limits]]
  return $state
}

# Names as the netlist writes them, without the database's escapes
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc location_um {inst} {
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc distance_um {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

extract_parasitics -ext_model_file $::env(STAGE_RULES) -for_timing
stage_constraints
eco_report start

# LEAF HOLD ROOM
# The worst hold slack at the data and scan inputs of each leaf's flops, from
# the routed start. A new sink makes the leaf's clock later at those flops,
# whose paths the ECO may not repair.
source flow/common/scan.tcl
set leaf_hold {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {[scan_clock_branch $clock] ne "core_clk"} {
    continue
  }
  set leaf [[$clock getNet] getName]
  set slack [expr {min([get_property [get_pins [$inst getName]/D] slack_min], [get_property [get_pins [$inst getName]/SI] slack_min])}]
  if {![dict exists $leaf_hold $leaf] || $slack < [dict get $leaf_hold $leaf]} {
    dict set leaf_hold $leaf $slack
  }
}

# START CELLS
# Every cell of release 1.2's routed top but the fillers, with its master
# and place, against which the ECO's cells are counted and checked.
set start {}
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fillers [$master getName] 1
    continue
  }
  dict set start [$inst getName] [list [$master getName] [$inst getLocation]]
}
puts "ECO start: [dict size $start] cells, [llength [$block getNets]] nets"

# FILLERS OUT
# The fillers go, so that new cells find free sites, and are put back with
# the masters that the route step used.
remove_fillers
set snapshot [layout_snapshot]
global_route -start_incremental

# NETLIST PATCH
source $::env(ECO_NETLIST_HOOK)

# A start cell that the patch gave another function keeps its place but is
# counted as removed, and a new cell under a name of its own takes its
# connections, so that the legalizer may move it.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  set copy [odb::dbInst_create $block [$inst getMaster] "${name}_eco"]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  odb::dbInst_destroy $inst
  incr renamed
}

set removed [lsort -dictionary [lmap name [dict keys $start] {
  expr {[$block findInst $name] eq "NULL" ? $name : [continue]}
}]]
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend added $inst
  }
}
puts "ECO patch: $eco_patched_nets nets with other pins, [llength $added] cells added, [llength $removed] removed ($renamed of them with a new function under their old name)"

# PORT BUFFERS
# The netlist update may join a new gate straight to a port. Each such pin
# moves behind the port's own input buffer, which gives the same signal, as
# every port has a buffer before any logic.
set behind 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getBTerms]] == 0} {
      continue
    }
    set buffered ""
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[dict exists $start [$cell getName]] && [string match BUF* [[$cell getMaster] getName]]} {
        set buffered [[$cell findITerm Y] getNet]
      }
    }
    if {$buffered eq ""} {
      error "Port net [$net getName] reaches [$inst getName] and has no input buffer."
    }
    $iterm disconnect
    $iterm connect $buffered
    incr behind
  }
}
puts "ECO patch: $behind pins of new gates moved from ports to the ports' input buffers"

# SCAN FLOPS
# The new flops become scan flops of the same drive and threshold, as every
# flop of the release did.
set new_flops {}
set kept {}
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])(_ASAP7_75t_(R|L|SL))$} $master -> edge drive suffix]} {
    lappend kept $inst
    continue
  }
  set scan_master [[ord::get_db] findMaster "SDF${edge}x${drive}${suffix}"]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "eco_scan_swap"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  lassign [$inst getLocation] x y
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus PLACED
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  lappend new_flops $scan_inst
}
set added [concat $kept $new_flops]
puts "ECO scan: [llength $new_flops] new flops swapped for scan flops"

# PLACEMENT
# Only the new cells move: the legalizer puts them in the free sites nearest
# the places that the patch gave them, beside their fan-in.
set proposed {}
foreach inst $added {
  dict set proposed [$inst getName] [location_um $inst]
}
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
set moves [lmap inst $added {distance_um [dict get $proposed [$inst getName]] [location_um $inst]}]
set groups {}
foreach inst $added {
  set group [lindex [split [$inst getName] .] 0]
  if {![string match u_* $group]} {
    set group "new gates"
  }
  dict lappend groups $group [location_um $inst]
}
dict for {group places} $groups {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  puts [format "ECO placement: %s, %d cells in x %.1f to %.1f um, y %.1f to %.1f um" $group [llength $places] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
puts [format "ECO placement: %d new cells legalized, largest move %.1f um, mean %.1f um" [llength $added] \
  [tcl::mathfunc::max {*}$moves] [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}]]

# CLOCK LEAVES
# Each new flop hangs on a leaf of the strip's tree that drives ungated
# core_clk flops. Every sink more makes the leaf's clock later at the flops
# that it drove before, whose hold paths the ECO may not repair. That delay is
# taken as the leaf buffer's output resistance, from its drive, times the new
# pins and wire, doubled for the rerouted leaf, which came within 10% of the
# slack lost on the leaves of the first ECO runs. A leaf takes a flop only
# while its flops keep leaf_floor of hold slack in this view, more than the
# largest gap between this view and sign-off at FF. Only leaves whose buffer
# lies within leaf_reach take a flop, since a long wire on a leaf slows its
# edge at every sink: a flop 131 um from its leaf read 107 ps of clock slew at
# TT, over the limit of 60. Of the leaves in reach a flop takes the one that
# keeps the most hold slack. The tree's cells and wires are not touched
# otherwise.
set leaf_floor 4.0
set leaf_reach 30.0
set wire_cap 0.25
set pin_cap 0.6
set delay_factor 2.0

proc leaf_delay {drive cap} {
  return [expr {$::delay_factor * 2.0 / $drive * $cap}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {[dict exists $leaves [$net getName]] || ![dict exists $leaf_hold [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![regexp {x(\d+)} [[$driver getMaster] getName] -> drive]} {
        error "Leaf driver [$driver getName] has no drive in its master's name."
      }
      dict set leaves [$net getName] [list [location_um $driver] $drive]
    }
  }
}
puts "ECO clock: [dict size $leaves] leaves drive ungated core_clk flops"

set leaf_cap {}
foreach flop $new_flops {
  set place [location_um $flop]
  set best ""
  set fallback ""
  dict for {leaf entry} $leaves {
    lassign $entry driver drive
    set distance [distance_um $place $driver]
    if {$distance > $leaf_reach} {
      continue
    }
    set cap [expr {([dict exists $leaf_cap $leaf] ? [dict get $leaf_cap $leaf] : 0) + $pin_cap + $wire_cap * $distance}]
    set spare [expr {[dict get $leaf_hold $leaf] - $leaf_floor - [leaf_delay $drive $cap]}]
    if {$spare >= 0 && ($best eq "" || $spare > $best_spare)} {
      set best_spare $spare
      set best $leaf
      set best_distance $distance
      set best_cap $cap
    }
    if {$fallback eq "" || $spare > $fallback_spare} {
      set fallback $leaf
      set fallback_spare $spare
      set fallback_distance $distance
      set fallback_cap $cap
    }
  }
  if {$best eq "" && $fallback eq ""} {
    error "No leaf of the strip's tree lies within $leaf_reach um of [plain_name $flop]."
  }
  if {$best eq ""} {
    puts "ECO clock: no leaf in reach has room for [plain_name $flop], which takes the one with the most"
    set best $fallback
    set best_distance $fallback_distance
    set best_cap $fallback_cap
  }
  dict set leaf_cap $best $best_cap
  set clock [$flop findITerm CLK]
  $clock disconnect
  $clock connect [$block findNet $best]
  puts [format "ECO clock: %s on %s, %.1f um from its buffer, hold slack %.1f ps, estimated delay %.1f ps" \
    [plain_name $flop] $best $best_distance [dict get $leaf_hold $best] [leaf_delay [lindex [dict get $leaves $best] 1] $best_cap]]
}
puts "ECO clock: [llength $new_flops] new flops on [dict size $leaf_cap] leaves"

# SCAN CHAINS
# The new flops of each unit join the core_clk chain hop nearest them, between
# two ungated flops, so the shift path crosses no other branch of the tree.
# The flops run from the hop's first flop in nearest-neighbour order.
set chains {}
set chain_clock {}
set report [open $::env(ECO_CHAINS_IN)]
set chain_header [gets $report]
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> number clock length]} {
    set current $number
    dict set chains $number {}
    dict set chain_clock $number $clock
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    dict lappend chains $current $flop
  } else {
    error "Cannot read the chain report line '$line'."
  }
}
close $report

set units {}
foreach flop $new_flops {
  dict lappend units [lindex [split [$flop getName] .] 0] $flop
}
dict for {unit flops} $units {
  set xs [lmap flop $flops {lindex [location_um $flop] 0}]
  set ys [lmap flop $flops {lindex [location_um $flop] 1}]
  set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

  set best ""
  dict for {number members} $chains {
    if {[dict get $chain_clock $number] ne "core_clk"} {
      continue
    }
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set first [$block findInst [lindex $members $index]]
      set second [$block findInst [lindex $members $index+1]]
      if {[scan_clock_branch [$first findITerm CLK]] ne "core_clk"
          || [scan_clock_branch [$second findITerm CLK]] ne "core_clk"} {
        continue
      }
      set distance [expr {[distance_um $centre [location_um $first]] + [distance_um $centre [location_um $second]]}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $number $index]
        set best_distance $distance
      }
    }
  }
  lassign $best number index
  set members [dict get $chains $number]
  set first [$block findInst [lindex $members $index]]
  set second [$block findInst [lindex $members $index+1]]

  set order {}
  set place [location_um $first]
  set left $flops
  while {[llength $left] > 0} {
    set nearest [lindex $left 0]
    foreach flop $left {
      if {[distance_um $place [location_um $flop]] < [distance_um $place [location_um $nearest]]} {
        set nearest $flop
      }
    }
    lappend order $nearest
    set place [location_um $nearest]
    set left [lsearch -all -inline -not -exact $left $nearest]
  }

  # The hop's wire, with any hold buffers on it, now feeds the first new flop.
  set enable [[$first findITerm SE] getNet]
  set scan_input [$second findITerm SI]
  set net [$scan_input getNet]
  $scan_input disconnect
  foreach flop $order {
    [$flop findITerm SI] connect $net
    [$flop findITerm SE] connect $enable
    set net [scan_output_net $block [$flop findITerm QN]]
  }
  $scan_input connect $net

  dict set chains $number [concat [lrange $members 0 $index] [lmap flop $order {plain_name $flop}] \
    [lrange $members $index+1 end]]
  puts [format "ECO scan: %d flops of %s join chain %d between %s and %s, length %d to %d" [llength $order] $unit \
    $number [plain_name $first] [plain_name $second] [llength $members] [llength [dict get $chains $number]]]
}

set report [open $::env(ECO_CHAINS_OUT) w]
puts $report $chain_header
dict for {number members} $chains {
  puts $report "chain $number clock [dict get $chain_clock $number] length [llength $members]"
  foreach flop $members {
    puts $report "  $flop"
  }
}
close $report

# ROUTE
route_changes $snapshot $::env(ECO_DRC)

# REPAIR
# Only the nets that the ECO touched, and the cells that it added, may be
# repaired: every other net and cell is held with dont_touch meanwhile.
proc touched_nets {snapshot} {
  lassign $snapshot masters pins
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
      dict set touched $name 1
    }
  }
  return $touched
}

set round 0
extract_parasitics -ext_model_file $::env(STAGE_RULES) -for_timing
stage_constraints
set state [eco_report "after the patch"]
while {$round < $repair_rounds && ([dict get $state max] < $setup_margin || [dict get $state min] < $hold_margin
    || [dict get $state limits] > 0)} {
  incr round
  set touched [touched_nets $snapshot]
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  puts "ECO repair round $round: [dict size $touched] touched nets free, [llength $held_nets] nets and [llength $held_cells] cells held"

  set round_snapshot [layout_snapshot]
  global_route -start_incremental
  if {[dict get $state limits] > 0} {
    repair_design
  }
  if {[dict get $state max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[dict get $state min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_OPTIONS)
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  route_changes $round_snapshot $::env(ECO_DRC)
  extract_parasitics -ext_model_file $::env(STAGE_RULES) -for_timing
  stage_constraints
  set state [eco_report "repair round $round"]
}

# ANTENNAS
# Rerouted nets can break the antenna rules again, which sign-off judges.
puts "ECO antennas: [check_antennas] violations"

# FILL
filler_placement [dict keys $fillers]
global_connect
check_placement

# START CELLS KEPT
set moved 0
dict for {name entry} $start {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list [[$inst getMaster] getName] [$inst getLocation]] ne $entry} {
    puts "ECO error: start cell $name moved or changed, from $entry to [list [[$inst getMaster] getName] [$inst getLocation]], status [$inst getPlacementStatus]"
    incr moved
  }
}
if {$moved > 0} {
  error "$moved start cells moved or changed."
}

set added [lmap inst [$block getInsts] {
  expr {[dict exists $start [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER" ? [continue] : [$inst getName]}
}]
set out [open $::env(ECO_CELLS) w]
foreach name $removed {
  puts $out "removed\t[string map {\\ {}} $name]\t[lindex [dict get $start $name] 0]"
}
foreach name [lsort -dictionary $added] {
  puts $out "added\t[string map {\\ {}} $name]\t[[[$block findInst $name] getMaster] getName]"
}
close $out
puts "ECO end: [llength $added] cells added, [llength $removed] removed, [dict size [touched_nets $snapshot]] nets with other pins"
write_db $::env(ECO_DB)

extract_parasitics -ext_model_file $::env(STAGE_RULES) -for_timing
stage_constraints
eco_report end
report_checks -path_delay min -group_path_count 5 -format end -scene fast
report_checks -path_delay max -group_path_count 5 -format end -scene slow
