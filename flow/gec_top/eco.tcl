source flow/common/stage_load.tcl
source flow/common/eco_route.tcl
source flow/common/hold_trim.tcl
source flow/common/port_buffers.tcl
set block [ord::get_db_block]
set_dont_use $::env(ECO_DONT_USE)

# REPAIR MARGINS
# Setup aims past zero only by what extraction and sign-off may differ. This
# is the last repair, so hold aims at the largest gap between this stage's
# view and sign-off, which reads one corner a session with an extraction and
# delay calculation of its own, over every endpoint within 10 ps of the
# margin (make hold-gap-gec_top), and 2 ps more, because a lower margin
# brings other endpoints to it. On release 2.0's first layout that gap was
# 3.3 ps at FF (run r21), against 6.2 ps on the planned clock structure of
# run r17, for which the margin was 6.5 ps.
set setup_margin 5
set hold_margin 5.5

# PARTITION OUTPUT BUDGETS
# The partition's own outputs are quick, so its real view leaves the top room
# to take more of an output budget than the budget gives it, and flat timing
# then fails that port. At the slow corner this session reads the budget
# view, in which each output leaves its pin as late as its budget allows, so
# setup repair keeps every partition output path within its budget. The view
# takes the late derate on top of the budget, which makes it about 48 ps
# stricter than flat timing on the worst output of run r16. The fast
# corner's real view serves hold.

# PARTITION CLOCK BALANCE
# The tree builder balances each partition's clock pin against the mean
# insertion delay of its registers, on its estimate of the long wires to the
# pins, which the routed wires can miss. A partition more than half a
# buffer's delay ahead of the strip at the slow corner gets delay buffers at
# its clock pin, placed beside the pin's driver. One buffer of this size on
# the long wire to a pin adds about 33 ps. A partition behind the strip is
# left as it is.
set balance_step 33
set balance_cell BUFx12_ASAP7_75t_R
set balance_rounds 3

# STRIP BALANCE
# The other way round, where the partitions trail the strip by more than
# strip_trail_limit at the slow corner, the strip is late enough only once
# the output word step has delayed many of its leaves, and a layout that
# needs few such delays keeps the strip early (run r28). Each column's delay
# line then gets one more stage ahead of its first, beside it, which moves
# the strip's tap and the early taps later together and leaves the
# partitions' pins as they are. A stage is the delay line's own cell, and
# adds about 13 ps at SS.
set strip_trail_limit 19
set strip_cell BUFx12f_ASAP7_75t_SL
set strip_rounds 2

# INPUT PORT BUFFERS
# The repairs after the tree can still take out an input port's buffer, as
# global routing's setup repair did on s_axis_tdata[514] in run r28. Such a
# port gets its buffer back ahead of the last repair, which keeps it. The
# buffer is the one that the tree's stage puts in.
set port_cell BUFx6f_ASAP7_75t_SL

# SPARE FLOPS OFF THE EARLY TAPS
# The tree's stage hangs each spare flop on the nearest ungated leaf, and a
# spare flop among the shard inputs' first stage then lands on a leaf of the
# early taps: 13 of 22 in run r29. A fix that joins a spare flop is to be
# clocked as the strip's ordinary registers are (specification, Release 3.0,
# Targets), so each such flop moves here to the nearest leaf of core_clk
# whose way back to the port passes buffers alone and none of these taps.
# Moved at the tree's stage instead, the flops changed every later repair and
# left the ready's fan-out 1.3 ps of setup (run r30, trial a).
set spare_skip_taps clock_trunk_early*

# PARTITION INPUT WIRES
# Hold buffers that went in while the far row's clock was an estimate can
# outlast their need once its wires are routed, and then spend the top's share
# of the partition's input budget. Chains of buffers that drive short wires
# into a partition input are taken out, from the source on, while the pin
# keeps this much hold slack. Buffers that drive the long wires stay.
set trim_hold_slack 30
set trim_wire 10.0

# FABRIC CLOCK INSERTION
# The chip balances hclk to the block's insertion delay, so the AHB
# registers' mean hclk arrival stays within 10 ps of release 2.1's, 94.8 ps
# at SS (run r26). Where the mean at SS lies more than half a step below it,
# a delay buffer goes in at the root of the fabric clock's tree, beside its
# driver, and the mean is read again on the routed wires. One such buffer
# added 21.5 ps at SS and 13 ps at FF in run r26.
set fabric_mean_target 94.8
set fabric_cell BUFx4_ASAP7_75t_SL
set fabric_step 20
set fabric_rounds 4

# OUTPUT WORDS
# m_axis_tready and m_axis_tdata each have 302 ps at 832 ps through the same
# output words, and the ready's fan-out to 1,024 of them takes more than its
# share, while most lanes' output paths keep slack (run r26). Output words
# whose output path keeps less than word_fast_below take the SLVT twin of
# their flop, which has the same footprint and pins. Then each clock leaf
# whose words keep less than word_ready_margin from the ready gets delay
# buffers ahead of its driver, as many as that needs and as the words'
# output paths can pay for down to word_output_margin, each worth about
# word_leaf_step at SS. The output tag's registers take the same ready to
# m_axis_tuser and m_axis_tlast, and a leaf that drives some of them counts
# their own slacks with the words', so that their delay is paid by their own
# output paths. The words and tag registers on delayed leaves are the ones
# that sign-off lists as clocked apart, from the list that this stage
# writes. A ready margin of 20 ps, which would cover flat
# timing's later mean, took the top to 1,275 hold buffers and broke the
# partitions' output hold budget on the delayed words (run r26).
set word_fast_below 40
set word_leaf_cell BUFx2_ASAP7_75t_L
set word_leaf_step 12
set word_ready_margin 3
set word_output_margin 3
set word_leaf_rounds 3

# Returns the clock pins of the output words and of the output tag's
# registers.
proc output_clock_pins {} {
  return [concat [get_pins -quiet u_out_skid.g_lane*.output_word*/CLK] [get_pins -quiet u_out_skid.tag_output*/CLK]]
}

# Returns, for each clock leaf driver of the output words and tag registers,
# the worst setup slack at their D pins and at their outputs, in ps at the
# slow corner.
proc output_word_leaves {} {
  set to_ps [expr {[sta::unit_scale time] / 1e-12}]
  set leaves {}
  foreach clock_pin [output_clock_pins] {
    set inst [get_full_name [$clock_pin instance]]
    set net [[[ord::get_db_block] findITerm [get_full_name $clock_pin]] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    set ready [expr {[get_property [get_pins $inst/D] slack_max] * $to_ps}]
    set output [expr {[get_property [get_pins $inst/QN] slack_max] * $to_ps}]
    if {![dict exists $leaves $driver]} {
      dict set leaves $driver [list $ready $output]
    } else {
      lassign [dict get $leaves $driver] worst_ready worst_output
      dict set leaves $driver [list [expr {min($worst_ready, $ready)}] [expr {min($worst_output, $output)}]]
    }
  }
  return $leaves
}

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

# Returns the cells on the clock path from a net back to its port, the
# port's name, and whether the path passes buffers alone.
proc clock_path {net} {
  set path {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list $path "" 0]
    }
    lappend path [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return [list $path "" 0]
  }
  return [list $path [[lindex [$net getBTerms] 0] getName] 1]
}

# Returns the clock pins of the spare flops whose leaf lies below a tap that
# matches the pattern.
proc spare_flops_on_taps {pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    lassign [clock_path [$iterm getNet]] path
    if {[llength [lsearch -all -glob $path $pattern]] > 0} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Returns, for each leaf of core_clk that clocks standard-cell registers and
# whose way back to the port passes buffers alone and no tap that matches the
# pattern, the places of its pins.
proc ordinary_leaves {pattern} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net] || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [clock_path $net] path port ungated
    if {!$ungated || $port ne "core_clk" || [llength [lsearch -all -glob $path $pattern]] > 0} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend points $x $y
      }
    }
    dict set leaves $net $points
  }
  return $leaves
}

extract_parasitics -ext_model_file $::env(STAGE_RULES) -for_timing
stage_constraints
set before [eco_state]
set offsets [partition_offsets slow]
puts [format "ECO start: setup %.1f ps, hold %.1f ps, limit violations %d" \
  [dict get $before max] [dict get $before min] [dict get $before limits]]
foreach corner {slow fast} {
  puts "ECO start: partition clock offsets at the $corner corner (ps):[join [lmap {inst offset} [partition_offsets $corner] {format { %s %+.1f} $inst $offset}] {}]"
}

set early [dict filter $offsets script {inst offset} {expr {$offset < -$balance_step / 2.0}}]
if {[dict size $early] == 0 && [dict get $before max] >= 0 && [dict get $before min] >= $hold_margin
    && [dict get $before limits] == 0 && [llength [partition_input_trim $trim_hold_slack $trim_wire]] == 0
    && [hold_trim $hold_margin 0] == 0 && [llength [spare_flops_on_taps $spare_skip_taps]] == 0} {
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

# SPARE FLOPS
set moved [spare_flops_on_taps $spare_skip_taps]
if {[llength $moved] > 0} {
  set snapshot [layout_snapshot]
  global_route -start_incremental
  set leaves [ordinary_leaves $spare_skip_taps]
  if {[dict size $leaves] == 0} {
    error "ECO spare flops: no leaf of core_clk outside $spare_skip_taps."
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach iterm $moved {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "Spare flop [$inst getName] has no clock pin shape."
    }
    set nearest inf
    dict for {net points} $leaves {
      foreach {leaf_x leaf_y} $points {
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_net $net
        }
      }
    }
    set old_net [$iterm getNet]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $nearest_net
    $inst setDoNotTouch 1
    puts [format "ECO spare flop %s: from %s to %s, %.1f um from its nearest pin" [$inst getName] \
      [$old_net getName] [$nearest_net getName] [expr {$nearest / double($dbu)}]]
  }
  route_changes $snapshot $::env(ECO_DRC)
  extract_parasitics -ext_model_file $::env(STAGE_RULES) -for_timing
  stage_constraints
}
puts "ECO spare flops: [llength $moved] moved off the early taps, [llength [spare_flops_on_taps $spare_skip_taps]] left there"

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
  stage_constraints
  set offsets [partition_offsets slow]
  set early [dict filter $offsets script {inst offset} {expr {$offset < -$balance_step / 2.0}}]
}

# FABRIC CLOCK
set round 0
set fabric_mean [mean_clock_arrival hclk slow]
puts [format "ECO fabric clock: mean arrival %.1f ps at SS, against %.1f ps" $fabric_mean $fabric_mean_target]
while {$fabric_mean < $fabric_mean_target - $fabric_step / 2.0 && $round < $fabric_rounds} {
  incr round
  set snapshot [layout_snapshot]
  global_route -start_incremental
  set root_net [[$block findBTerm hclk] getNet]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      unset_dont_touch [get_cells [[$iterm getInst] getName]]
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  unset_dont_touch [get_nets [$root_net getName]]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $fabric_cell -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name fabric_clock_delay -net_name fabric_clock_delayed
  foreach inst [$block getInsts] {
    if {[string match fabric_clock_delay* [$inst getName]]} {
      [[$inst findITerm Y] getNet] setSigType CLOCK
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  route_changes $snapshot $::env(ECO_DRC)
  extract_parasitics -ext_model_file $::env(STAGE_RULES) -for_timing
  stage_constraints
  set fabric_mean [mean_clock_arrival hclk slow]
  puts [format "ECO fabric clock, round %d: mean arrival %.1f ps at SS" $round $fabric_mean]
}

# OUTPUT WORD FLOPS AND LEAVES
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set fast 0
foreach clock_pin [get_pins -quiet u_out_skid.g_lane*.output_word*/CLK] {
  set inst [$block findInst [get_full_name [$clock_pin instance]]]
  set output [expr {[get_property [get_pins [$inst getName]/QN] slack_max] * $to_ps}]
  set master [[$inst getMaster] getName]
  if {$output < $word_fast_below && [regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} twin]} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr fast
  }
}
puts "ECO output words: $fast flops to SLVT"
set round 0
while {$round < $word_leaf_rounds} {
  incr round
  stage_constraints
  set delays {}
  dict for {driver slacks} [output_word_leaves] {
    lassign $slacks ready output
    if {$ready >= $word_ready_margin} {
      continue
    }
    set need [expr {int(ceil(($word_ready_margin - $ready) / double($word_leaf_step)))}]
    set room [expr {int(floor(($output - $word_output_margin) / double($word_leaf_step)))}]
    set count [expr {min($need, $room)}]
    if {$count > 0} {
      dict set delays $driver $count
    }
  }
  puts "ECO output word leaves, round $round: [dict size $delays] leaves to delay"
  if {[dict size $delays] == 0} {
    break
  }
  set snapshot [layout_snapshot]
  global_route -start_incremental
  set dbu [$block getDbUnitsPerMicron]
  dict for {driver count} $delays {
    # The tree's cells and nets are kept from repair, so the leaf and its
    # input net are let go for the insertion and kept again after it.
    set leaf [$block findInst $driver]
    set input_net [[$leaf findITerm A] getNet]
    unset_dont_touch [get_cells $driver]
    unset_dont_touch [get_nets [$input_net getName]]
    lassign [$leaf getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $word_leaf_cell -load_pins [get_pins $driver/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name word_leaf_delay -net_name ${driver}_delayed
    }
    set_dont_touch [get_cells $driver]
    set_dont_touch [get_nets [$input_net getName]]
  }
  foreach inst [$block getInsts] {
    if {[string match word_leaf_delay* [$inst getName]]} {
      [[$inst findITerm A] getNet] setSigType CLOCK
      [[$inst findITerm Y] getNet] setSigType CLOCK
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  route_changes $snapshot $::env(ECO_DRC)
  extract_parasitics -ext_model_file $::env(STAGE_RULES) -for_timing
  stage_constraints
  set state [eco_state]
  puts [format "ECO output word leaves, round %d: setup %.1f ps, hold %.1f ps" $round [dict get $state max] [dict get $state min]]
}

# STRIP DELAY LINES
set round 0
set trail [tcl::mathfunc::max {*}[dict values [partition_offsets slow]]]
while {$trail > $strip_trail_limit && $round < $strip_rounds} {
  incr round
  set snapshot [layout_snapshot]
  global_route -start_incremental
  set dbu [$block getDbUnitsPerMicron]
  foreach first [$block getInsts] {
    if {![regexp {^clock_trunk_delay([0-9]+)_0$} [$first getName] -> column]} {
      continue
    }
    set feed [[$first findITerm A] getNet]
    unset_dont_touch [get_cells [$first getName]]
    unset_dont_touch [get_nets [$feed getName]]
    lassign [$first getLocation] x y
    insert_buffer -buffer_cell $strip_cell -load_pins [get_pins [$first getName]/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name strip_delay${column}_$round -net_name strip_delay${column}_${round}_net
    set_dont_touch [get_cells [$first getName]]
    set_dont_touch [get_nets [$feed getName]]
  }
  foreach inst [$block getInsts] {
    if {[string match strip_delay* [$inst getName]]} {
      [[$inst findITerm Y] getNet] setSigType CLOCK
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  route_changes $snapshot $::env(ECO_DRC)
  extract_parasitics -ext_model_file $::env(STAGE_RULES) -for_timing
  stage_constraints
  puts [format "ECO strip delay lines, round %d: partitions trailed by up to %.1f ps at SS" $round $trail]
  set trail [tcl::mathfunc::max {*}[dict values [partition_offsets slow]]]
}
puts [format "ECO strip delay lines: %d stages added, partitions trail by up to %.1f ps at SS" $round $trail]

# CLOCKED APART
# Every output word and tag register whose leaf has a delay buffer ahead of
# it, one name a line, for sign-off's list of registers clocked apart.
set delayed {}
foreach clock_pin [output_clock_pins] {
  set net [[$block findITerm [get_full_name $clock_pin]] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set feed [[[$iterm getInst] findITerm A] getNet]
    foreach source [$feed getITerms] {
      if {[$source isOutputSignal] && [string match word_leaf_delay* [[$source getInst] getName]]} {
        lappend delayed [get_full_name [$clock_pin instance]]
      }
    }
  }
}
set list_file [open $::env(ECO_OFFSETS) w]
puts $list_file [join [lsort -unique $delayed] "\n"]
close $list_file
puts "ECO output registers on delayed leaves: [llength [lsort -unique $delayed]]"

# PORT BUFFERS BACK
set snapshot [layout_snapshot]
global_route -start_incremental
set buffered [buffer_bare_inputs $port_cell]
route_changes $snapshot $::env(ECO_DRC)
puts "ECO input ports buffered: [llength $buffered] $buffered"

# TRIM AND REPAIR
# The parasitics of nets that the trims join are known again only after
# routing, so each round routes and extracts. The trim times a joined net
# without wire, which keeps buffers that the routed wire makes spare, so the
# second round trims again, and the third only repairs what is left.
set trim [partition_input_trim $trim_hold_slack $trim_wire]
puts "ECO trim: [llength $trim] delay buffers out of the wires into partition inputs"
set state [eco_state]
set round 0
while {$round < 3 && ([llength $trim] > 0 || ($round < 2 && [hold_trim $hold_margin 0] > 0) || [dict get $state max] < 0
    || [dict get $state min] < $hold_margin || [dict get $state limits] > 0)} {
  incr round
  set snapshot [layout_snapshot]
  global_route -start_incremental
  if {[llength $trim] > 0} {
    remove_buffers {*}$trim
    set trim {}
  }
  if {$round < 3} {
    hold_trim $hold_margin
  }
  if {[dict get $state limits] > 0} {
    repair_design
  }
  if {[dict get $state max] < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[dict get $state min] < $hold_margin} {
    stage_constraints
    repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_OPTIONS)
  }
  route_changes $snapshot $::env(ECO_DRC)
  extract_parasitics -ext_model_file $::env(STAGE_RULES) -for_timing
  stage_constraints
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
stage_constraints
set after [eco_state]
puts [format "ECO end: setup %.1f ps, hold %.1f ps, limit violations %d" \
  [dict get $after max] [dict get $after min] [dict get $after limits]]
foreach corner {slow fast} {
  puts "ECO end: partition clock offsets at the $corner corner (ps):[join [lmap {inst offset} [partition_offsets $corner] {format { %s %+.1f} $inst $offset}] {}]"
}
