source flow/common/stage_load.tcl
set block [ord::get_db_block]
set_dont_use $::env(ECO_DONT_USE)

# REPAIR MARGINS
# Setup aims past zero only by what extraction and sign-off may differ, and
# hold by the few ps that the top's flat timing reads worse than the block.
# Slew and load keep the flow's margins (percent), because rerouted nets can
# come out longer.
set setup_margin 5
set hold_margin 5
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

set spef_folder [file dirname $::env(ECO_DRC)]
extract_parasitics -ext_model_file $::env(STAGE_RULES)
write_spef $spef_folder/before.spef
read_spef $spef_folder/before.spef
set before [eco_state]
puts [format "ECO start: setup %.1f ps, hold %.1f ps, limit violations %d" {*}[dict values $before]]

if {[dict get $before max] >= 0 && [dict get $before min] >= 0 && [dict get $before limits] == 0} {
  puts "ECO: nothing to repair, the routed database passes unchanged."
  write_db $::env(ECO_DB)
  exit
}

# CELLS AND NETS BEFORE
# The fillers are put back with the masters that the route step used.
set masters {}
set fillers {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# REPAIR
# The fillers go first, so that repair has room. The global routes follow
# every edit and then lead the detailed router to the changed nets only.
remove_fillers
global_route -start_incremental
if {[dict get $before limits] > 0} {
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
}
if {[dict get $before max] < 0} {
  repair_timing -setup -setup_margin $setup_margin
}
if {[dict get $before min] < 0} {
  repair_timing -hold -hold_margin $hold_margin
}

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that kept their master are locked, so that only new and resized cells
# move while they are made legal.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES OF CHANGED NETS
# A net is routed again if its pins changed or a cell on it moved or changed.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
    dict set changed $name 1
  }
}
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: [dict size $changed] nets changed, $destroyed wires taken off"

# ROUTING AND FILL
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
filler_placement [dict keys $fillers]
global_connect
check_placement

write_db $::env(ECO_DB)

extract_parasitics -ext_model_file $::env(STAGE_RULES)
write_spef $spef_folder/after.spef
read_spef $spef_folder/after.spef
set after [eco_state]
puts [format "ECO end: setup %.1f ps, hold %.1f ps, limit violations %d" {*}[dict values $after]]
