source flow/common/stage_load.tcl
set block [ord::get_db_block]
set_dont_use $::env(ECO_DONT_USE)

# REPAIR MARGINS
# Setup aims past zero only by what extraction and sign-off may differ. This
# is the last repair, so hold is brought up to the flow's 10 ps margin on the
# routed layout, whatever the earlier stages left, and 2 ps more for the gap by
# which sign-off, one corner a session, read the routed top below this stage's
# view in run r12 (3.6 against 5.4 ps).
set setup_margin 5
set hold_margin 12

# PARTITION CLOCK BALANCE
# The tree builder balances each partition's clock pin against the latest
# register of its view, not the mean, and the routed wires to the far row come
# out faster than its estimate. The partitions' registers are then clocked
# ahead of the strip's. A partition more than half a buffer's delay ahead at
# the slow corner gets delay buffers at its clock pin, placed beside the pin's
# driver. One buffer of this size on the long wire to a pin adds about 33 ps.
set balance_step 33
set balance_cell BUFx12_ASAP7_75t_R
set balance_rounds 3

# PARTITION INPUT WIRES
# Hold buffers that went in while the far row's clock was an estimate can
# outlast their need once its wires are routed, and then spend the top's share
# of the partition's input budget. Chains of buffers that drive short wires
# into a partition input are taken out, from the source on, while the pin
# keeps this much hold slack. Buffers that drive the long wires stay.
set trim_hold_slack 30
set trim_wire 10.0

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

# Returns the mean insertion delay of the partition at a corner and clock
# slew, from the table that was written with its views.
proc insertion_delay {corner slew} {
  set points {}
  set file [open $::env(ECO_INSERTION)]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] table_corner table_slew mean
    if {$table_corner eq $corner} {
      lappend points [list $table_slew $mean]
    }
  }
  close $file
  if {[llength $points] < 2} {
    error "The insertion table $::env(ECO_INSERTION) has no slews at $corner."
  }
  set points [lsort -real -index 0 $points]
  set slew [expr {max([lindex $points 0 0], min([lindex $points end 0], $slew))}]
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    lassign $low low_slew low_mean
    lassign $high high_slew high_mean
    if {$slew <= $high_slew} {
      return [expr {$low_mean + ($high_mean - $low_mean) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
    }
  }
}

# Returns, for each partition, its registers' mean clock arrival less the
# strip's at a corner.
proc partition_offsets {corner} {
  set strip [mean_clock_arrival core_clk $corner]
  set offsets {}
  foreach inst [lsort -dictionary [lmap cell [get_cells -filter "ref_name == gec_slice" *] {get_full_name $cell}]] {
    set pin [get_pins $inst/core_clk]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "No clock arrival at $inst/core_clk."
    }
    with_output_to_variable text {report_slews -scene $corner -digits 3 $pin}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
      error "No clock slew at $inst/core_clk."
    }
    set mean [expr {($early + $late) / 2.0 + [insertion_delay $corner $slew]}]
    dict set offsets $inst [expr {$mean - $strip}]
  }
  return $offsets
}

# Returns the delay buffers to take out of the wires into partition inputs.
proc partition_input_trim {hold_slack wire_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trim {}
  foreach inst [get_cells -filter "ref_name == gec_slice" *] {
    foreach iterm [[$block findInst [get_full_name $inst]] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins [get_full_name $inst]/[[$iterm getMTerm] getName]]
      set spare [expr {[get_property $pin slack_min] - $hold_slack}]

      # Buffers in series from the pin back to the first other cell
      set chain {}
      while {[llength [$net getITerms]] == 2} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} {
          break
        }
        set box [$net getTermBBox]
        set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
        set input [[$driver findITerm A] getNet]
        lappend chain [list [$driver getName] $length]
        set net $input
      }

      foreach link [lreverse $chain] {
        lassign $link name length
        set delay [expr {[get_property [get_pins $name/Y] arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
        if {$length > $wire_limit || $delay > $spare} {
          break
        }
        lappend trim $name
        set spare [expr {$spare - $delay}]
      }
    }
  }
  return $trim
}

# Returns the masters and places of all cells and the pins of all nets, from
# which route_changes finds what an edit changed.
proc layout_snapshot {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  return [list $masters $pins]
}

# Makes new and resized cells legal, with every other cell locked, takes the
# wires off each net whose pins changed or whose cells moved or took another
# master, and routes those nets again.
proc route_changes {snapshot drc_report} {
  lassign $snapshot masters pins
  set block [ord::get_db_block]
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

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]
        && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set changed [[$iterm getNet] getName] 1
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

  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}

extract_parasitics -ext_model_file $::env(STAGE_RULES) -for_timing
set before [eco_state]
set offsets [partition_offsets slow]
puts [format "ECO start: setup %.1f ps, hold %.1f ps, limit violations %d" \
  [dict get $before max] [dict get $before min] [dict get $before limits]]
foreach corner {slow fast} {
  puts "ECO start: partition clock offsets at the $corner corner (ps):[join [lmap {inst offset} [partition_offsets $corner] {format { %s %+.1f} $inst $offset}] {}]"
}

set early [dict filter $offsets script {inst offset} {expr {$offset < -$balance_step / 2.0}}]
if {[dict size $early] == 0 && [dict get $before max] >= 0 && [dict get $before min] >= $hold_margin
    && [dict get $before limits] == 0 && [llength [partition_input_trim $trim_hold_slack $trim_wire]] == 0} {
  puts "ECO: nothing to repair, the routed database passes unchanged."
  write_db $::env(ECO_DB)
  exit
}

# FILLERS OUT
# The fillers go first, so that new cells have room. They are put back with
# the masters that the route step used.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers

# BALANCE
set round 0
while {[dict size $early] > 0 && $round < $balance_rounds} {
  incr round
  set snapshot [layout_snapshot]
  global_route -start_incremental
  dict for {inst offset} $early {
    set count [expr {round(-$offset / $balance_step)}]
    set pin_net [[$block findITerm $inst/core_clk] getNet]
    foreach iterm [$pin_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $inst/core_clk] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_balance_$inst -net_name clock_balance_$inst]
      [[$block findITerm $inst/core_clk] getNet] setSigType CLOCK
    }
    puts [format "ECO balance round %d: %s %+.1f ps, %d delay buffers" $round $inst $offset $count]
  }
  route_changes $snapshot $::env(ECO_DRC)
  extract_parasitics -ext_model_file $::env(STAGE_RULES) -for_timing
  set offsets [partition_offsets slow]
  set early [dict filter $offsets script {inst offset} {expr {$offset < -$balance_step / 2.0}}]
}

# TRIM AND REPAIR
# The parasitics of nets that the trim joins are known again only after
# routing, so the repairs run once more on an extracted layout if needed.
set trim [partition_input_trim $trim_hold_slack $trim_wire]
puts "ECO trim: [llength $trim] delay buffers out of the wires into partition inputs"
set state [eco_state]
set round 0
while {$round < 2 && ([llength $trim] > 0 || [dict get $state max] < 0 || [dict get $state min] < $hold_margin
    || [dict get $state limits] > 0)} {
  incr round
  set snapshot [layout_snapshot]
  global_route -start_incremental
  if {[llength $trim] > 0} {
    remove_buffers {*}$trim
    set trim {}
  }
  if {[dict get $state limits] > 0} {
    repair_design
  }
  if {[dict get $state max] < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[dict get $state min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  route_changes $snapshot $::env(ECO_DRC)
  extract_parasitics -ext_model_file $::env(STAGE_RULES) -for_timing
  set state [eco_state]
  puts [format "ECO repair round %d: setup %.1f ps, hold %.1f ps, limit violations %d" $round \
    [dict get $state max] [dict get $state min] [dict get $state limits]]
}

# FILL
filler_placement [dict keys $fillers]
global_connect
check_placement
write_db $::env(ECO_DB)

extract_parasitics -ext_model_file $::env(STAGE_RULES) -for_timing
set after [eco_state]
puts [format "ECO end: setup %.1f ps, hold %.1f ps, limit violations %d" \
  [dict get $after max] [dict get $after min] [dict get $after limits]]
foreach corner {slow fast} {
  puts "ECO end: partition clock offsets at the $corner corner (ps):[join [lmap {inst offset} [partition_offsets $corner] {format { %s %+.1f} $inst $offset}] {}]"
}
