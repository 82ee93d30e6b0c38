source flow/common/stage_load.tcl
source flow/common/scan.tcl
set block [ord::get_db_block]

# SPARE CLUSTERS
# The clusters that the plan chooses (specification, Release 2.1). MULTIPLE
# and its next state take the cluster beside the register block's drop logic
# whose flop hangs on an ungated leaf of the strip's tree, and so does the
# term of DROP_INFO's bit 18. That term needs (select 6 & VALID) inverted,
# whose one net has wires on M6, so the cluster beside register_select[6]
# makes a copy. The ID's bit 0 takes the cluster that lies on the way from
# its read multiplexer's inputs to its root.
set multiple_cluster spare_006
set read_cluster spare_017
set select_cluster spare_003

# The changed nets route on M2 to M4, so that M6 and above stay as they are.
# With M5 open too, the router moved a neighbour's via stack onto another M6
# track beside spare_006.
set eco_layers M2-M4
set frozen_layers {M6 M7 M8 M9}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "No cell $name in the start database."
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin has no net."
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "Net [$net getName] has no driver."
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "[$inst getName] is a [[$inst getMaster] getName], expected $pattern."
  }
}

proc location_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance_um {first second} {
  lassign [location_um $first] x1 y1
  lassign [location_um $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# A signal is often buffered into several nets. A spare takes the copy that
# passes nearest it, so that no far net gets a long new branch, and a weak
# driver such as a register's QN keeps its load.
proc net_copies {net} {
  while {1} {
    set driver [net_driver $net]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [pin_net $driver A]
  }
  set copies {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend copies $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [pin_net $inst Y]
      }
    }
  }
  return $copies
}

# Routing layers of a net's wire, a via's upper layer included
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  # The decoder's last opcode, END_DECODE, is 12.
  while {[$decoder next] != 12} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [dict keys $layers]
}

# A copy that has wires on the frozen layers may lose or change them when
# the router adds its branch, so a copy wholly on M1 to M5 is taken where
# there is one.
proc nearest_copy {net inst} {
  set best ""
  foreach high {0 1} {
    foreach copy [net_copies $net] {
      set layers [lmap layer [wire_layers $copy] {expr {$layer in $::frozen_layers ? $layer : [continue]}}]
      if {[llength $layers] > 0 != $high} {
        continue
      }
      foreach iterm [$copy getITerms] {
        set distance [distance_um $inst [$iterm getInst]]
        if {$best eq "" || $distance < $best_distance} {
          set best $copy
          set best_distance $distance
          set best_layers $layers
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  puts [format "ECO copy: %s for %s, %.1f um from %s, wires on frozen layers: %s" [$best getName] [$net getName] \
    $best_distance [$inst getName] [expr {[llength $best_layers] > 0 ? $best_layers : "none"}]]
  return $best
}

# Moves a spare's input from its tie cell to a net of the design.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && ![string match spare_* [[net_driver $old] getName]]} {
    error "[$inst getName]/$pin is on [$old getName], not on its tie cell."
  }
  $iterm disconnect
  $iterm connect $net
  puts [format "ECO join: %s/%s to %s" [$inst getName] $pin [$net getName]]
}

# Gives a spare's output a new net.
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "[$inst getName]/$pin already drives [[$iterm getNet] getName]."
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $iterm connect $net
  return $net
}

# Puts a new gate between a register's D pin and the net that drove it.
proc take_d_pin {flop net} {
  set iterm [$flop findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  puts [format "ECO join: %s/D from %s to %s" [$flop getName] [$old getName] [$net getName]]
  return $old
}

proc eco_timing {label} {
  extract_parasitics -ext_model_file $::env(STAGE_RULES) -for_timing
  stage_constraints
  foreach side {max min} {
    set worst 1e9
    foreach scene [sta::scenes] {
      set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
    puts [format "ECO %s: worst %s slack %.1f ps" $label [expr {$side eq "max" ? "setup" : "hold"}] $worst]
  }
}

# START
# Release 2.0's routed top, every cell and wire of it
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins {}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
puts "ECO start: [dict size $start_cells] cells, [llength [$block getNets]] nets"
eco_timing start

# REGISTER BLOCK SIGNALS
# Found from the registers whose names the RTL gives. The next state of VALID
# is (reset_n & clear_n & VALID) | (reset_n & load), and load is the inverse
# of (clear_n & VALID) | event_n.
set valid_flop [find_inst {u_regs.drop_valid$_DFFE_PP_}]
set valid_n [pin_net $valid_flop QN]
set valid_gate [net_driver [pin_net $valid_flop D]]
expect_master $valid_gate AO32x*
set core_reset_n [pin_net $valid_gate A1]
if {[pin_net $valid_gate B1] ne $core_reset_n} {
  error "[$valid_gate getName] has no common reset on A1 and B1."
}
set clear_n [pin_net $valid_gate A2]
set valid [pin_net $valid_gate A3]
set load_inverter [net_driver [pin_net $valid_gate B2]]
expect_master $load_inverter INVx*
set load_gate [net_driver [pin_net $load_inverter A]]
expect_master $load_gate AO21x*
set event_n [pin_net $load_gate B]

set select6_n [pin_net [find_inst {u_regs.register_select[6]$_DFF_P_}] QN]

# Read data registers: D = (access_valid & rdata) | (access_valid_n & held),
# and rdata is the inverse of the read multiplexer's root AND gate. A term
# ORed into rdata is ANDed, inverted, into the root input with the most setup
# slack.
set bit0_flop [find_inst {u_reg_core.bridge_rdata[0]$_DFFE_PP_}]
set bit18_flop [find_inst {u_reg_core.bridge_rdata[18]$_DFFE_PP_}]
set bit0_gate [net_driver [pin_net $bit0_flop D]]
set bit18_gate [net_driver [pin_net $bit18_flop D]]
expect_master $bit0_gate AO32x*
expect_master $bit18_gate AO32x*
set access_valid ""
foreach pin {A1 A2 A3} {
  set net [pin_net $bit0_gate $pin]
  foreach other {A1 A2 A3} {
    if {[pin_net $bit18_gate $other] eq $net} {
      set access_valid $net
    }
  }
}
if {$access_valid eq ""} {
  error "The D gates of bridge_rdata\[0\] and \[18\] share no access_valid net."
}

# The input is the one with the most slack once its route goes by way of the
# spare, at detour_cost for each um that the route grows. The first ECO run
# lost 129 ps on a 39 um detour through an AO21, about 2.5 ps a um with the
# gate.
set detour_cost 2.5
proc root_input {gate access_valid spare} {
  foreach pin {A1 A2 A3} {
    if {[pin_net $gate $pin] ne $access_valid} {
      set inverter [net_driver [pin_net $gate $pin]]
    }
  }
  expect_master $inverter INVx*
  set root [net_driver [pin_net $inverter A]]
  expect_master $root AND*
  set best ""
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set slack [get_property [get_pins [$root getName]/$pin] slack_max]
    set driver [net_driver [$iterm getNet]]
    set detour [expr {[distance_um $driver $spare] + [distance_um $spare $root] - [distance_um $driver $root]}]
    set score [expr {$slack - $::detour_cost * $detour}]
    puts [format "ECO read: root %s input %s, %.1f ps of setup slack, %.1f um of detour by %s" [$root getName] $pin \
      $slack $detour [$spare getName]]
    if {$best eq "" || $score > $best_score} {
      set best $iterm
      set best_score $score
    }
  }
  puts "ECO read: [$root getName] input [[$best getMTerm] getName] takes the term"
  return $best
}
set bit0_input [root_input $bit0_gate $access_valid [find_inst ${read_cluster}_and_or_0]]
set bit18_input [root_input $bit18_gate $access_valid [find_inst ${multiple_cluster}_mux_0]]

# SPARES
set flop [find_inst ${multiple_cluster}_flop_0]
expect_master $flop SDFHx*
set select_flop [find_inst ${select_cluster}_flop_0]
expect_master $select_flop SDFHx*
foreach {name master} [list ${multiple_cluster}_inv_0 INVx* ${multiple_cluster}_inv_1 INVx* \
    ${multiple_cluster}_nor_1 NOR2x* ${multiple_cluster}_and_or_0 AO21x* ${multiple_cluster}_mux_0 AO22x* \
    ${multiple_cluster}_or_and_0 OA21x* ${read_cluster}_and_or_0 AO21x* ${select_cluster}_inv_0 INVx* \
    ${select_cluster}_nand_0 NAND2x*] {
  expect_master [find_inst $name] $master
}
set leaf [pin_net $flop CLK]
if {[scan_clock_branch [$flop findITerm CLK]] ne "core_clk" || [scan_clock_branch [$valid_flop findITerm CLK]] ne "core_clk"} {
  error "The spare flop or drop_valid is not on an ungated core_clk leaf."
}
puts [format "ECO clock: %s stays on %s, %.1f um from drop_valid" [$flop getName] [$leaf getName] [distance_um $flop $valid_flop]]
if {[scan_clock_branch [$select_flop findITerm CLK]] ne "core_clk"} {
  error "[$select_flop getName] is not on an ungated core_clk leaf."
}
puts [format "ECO clock: %s stays on %s" [$select_flop getName] [[pin_net $select_flop CLK] getName]]

# The spares and their tie cells are dont_touch, which the edits need off
# while they are made. It goes back on once they are joined.
set spare_cells [lmap name [list flop_0 inv_0 inv_1 nor_1 and_or_0 mux_0 or_and_0 tie] {find_inst ${multiple_cluster}_$name}]
lappend spare_cells {*}[lmap name [list and_or_0 tie] {find_inst ${read_cluster}_$name}]
lappend spare_cells {*}[lmap name [list flop_0 inv_0 nand_0 tie] {find_inst ${select_cluster}_$name}]
set held_nets {}
foreach inst $spare_cells {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
}

global_route -start_incremental
set_routing_layers -signal $eco_layers

# MULTIPLE
# next = reset_n & clear_n & ((event & VALID) | MULTIPLE), so a clearing
# write wins over a drop at its edge. The AND-OR cell serves as an AND gate
# with its B input left on the tie cell. nand_1 stays free: it abuts the
# input of rebuffer4439, whose via stack the router moved onto another M6
# track when nand_1's pins were joined.
set multiple_n [output_net $flop QN eco_multiple_n]
set gate [find_inst ${multiple_cluster}_inv_0]
set multiple [output_net $gate Y eco_multiple]
join_pin $gate A $multiple_n
set gate [find_inst ${multiple_cluster}_inv_1]
set local_valid_n [output_net $gate Y eco_valid_n]
join_pin $gate A [nearest_copy $valid $gate]
set gate [find_inst ${multiple_cluster}_nor_1]
set both [output_net $gate Y eco_drop_while_valid]
join_pin $gate A [nearest_copy $event_n $gate]
join_pin $gate B $local_valid_n
set gate [find_inst ${multiple_cluster}_and_or_0]
set keep [output_net $gate Y eco_multiple_keep]
join_pin $gate A1 [nearest_copy $core_reset_n $gate]
join_pin $gate A2 [nearest_copy $clear_n $gate]
set gate [find_inst ${multiple_cluster}_or_and_0]
set next [output_net $gate Y eco_multiple_next]
join_pin $gate A1 $both
join_pin $gate A2 $multiple
join_pin $gate B $keep
join_pin $flop D $next

# READ MULTIPLEXER
# Bit 18 of DROP_INFO is select 6 & VALID & MULTIPLE, so its root input takes
# (input & select_valid_n) | (input & MULTIPLE_n) in one AO22. The ID's new bit 0 is
# select 0, so its root input takes input & select0_n, an AO21 with B tied low.
proc cut_input {iterm name} {
  set old [$iterm getNet]
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $iterm disconnect
  $iterm connect $net
  puts [format "ECO join: %s/%s from %s to %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$old getName] $name]
  return [list $old $net]
}

set gate [find_inst ${select_cluster}_inv_0]
set select6 [output_net $gate Y eco_select6]
join_pin $gate A [nearest_copy $select6_n $gate]
set gate [find_inst ${select_cluster}_nand_0]
set select_valid_n [output_net $gate Y eco_select_valid_n]
join_pin $gate A $select6
join_pin $gate B [nearest_copy $valid $gate]

set gate [find_inst ${multiple_cluster}_mux_0]
lassign [cut_input $bit18_input eco_rdata18_term] input term
[$gate findITerm Y] connect $term
join_pin $gate A1 $input
join_pin $gate A2 $select_valid_n
join_pin $gate B1 $input
join_pin $gate B2 $multiple_n

# Every net that carries select 0 has wires on M6 or M7, so a second register
# takes register_select[0]'s next state and gives a copy of its own.
set select0_next [pin_net [find_inst {u_regs.register_select[0]$_DFF_P_}] D]
set select0_copy [output_net $select_flop QN eco_select0_n]
join_pin $select_flop D [nearest_copy $select0_next $select_flop]
set gate [find_inst ${read_cluster}_and_or_0]
lassign [cut_input $bit0_input eco_rdata0_term] input term
[$gate findITerm Y] connect $term
join_pin $gate A1 $input
join_pin $gate A2 $select0_copy

# SCAN CHAIN
# Each new flop joins the core_clk chain hop between two ungated flops that
# passes nearest it, so its shift paths cross no other branch of the tree.
set chains {}
set chain_clock {}
set report [open $::env(ECO_CHAINS_IN)]
set chain_header [gets $report]
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> number clock length]} {
    set current $number
    dict set chains $number {}
    dict set chain_clock $number $clock
  } elseif {[regexp {^  (\S+)$} $line -> member]} {
    dict lappend chains $current $member
  } else {
    error "Cannot read the chain report line '$line'."
  }
}
close $report

# Both flops of the hop must clock within hop_skew of the new flop, since a
# hop from the early taps of the shard inputs' first stage clocks 30 to 50 ps
# ahead of the strip and misses shift hold at FF by about 9 ps.
set hop_skew 10.0
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
proc join_chain {flop} {
  global chains chain_clock hop_skew
  set block [ord::get_db_block]
  set flop_arrival [clock_arrival $flop]
  set best ""
  dict for {number members} $chains {
    if {[dict get $chain_clock $number] ne "core_clk"} {
      continue
    }
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set first [$block findInst [lindex $members $index]]
      set second [$block findInst [lindex $members $index+1]]
      if {$first eq "NULL" || $second eq "NULL"} {
        continue
      }
      set distance [expr {[distance_um $flop $first] + [distance_um $flop $second]}]
      if {$best ne "" && $distance >= $best_distance} {
        continue
      }
      if {[scan_clock_branch [$first findITerm CLK]] ne "core_clk" || [scan_clock_branch [$second findITerm CLK]] ne "core_clk"} {
        continue
      }
      if {abs([clock_arrival $first] - $flop_arrival) > $hop_skew || abs([clock_arrival $second] - $flop_arrival) > $hop_skew} {
        continue
      }
      set best [list $number $index]
      set best_distance $distance
    }
  }
  lassign $best number index
  set members [dict get $chains $number]
  set first [find_inst [lindex $members $index]]
  set second [find_inst [lindex $members $index+1]]

  # The hop's wire, with any hold buffers on it, now feeds the new flop.
  set scan_input [$second findITerm SI]
  set hop [$scan_input getNet]
  $scan_input disconnect
  join_pin $flop SI $hop
  join_pin $flop SE [pin_net $first SE]
  $scan_input connect [pin_net $flop QN]
  dict set chains $number [linsert $members $index+1 [$flop getName]]
  puts [format "ECO scan: %s joins chain %d between %s and %s (%.1f um, clocks %.1f, %.1f and %.1f ps), length %d to %d" \
    [$flop getName] $number [$first getName] [$second getName] $best_distance [clock_arrival $first] $flop_arrival \
    [clock_arrival $second] [llength $members] [llength [dict get $chains $number]]]
  return $second
}

set second [join_chain $flop]
set select_second [join_chain $select_flop]

set report [open $::env(ECO_CHAINS_OUT) w]
puts $report $chain_header
dict for {number members} $chains {
  puts $report "chain $number clock [dict get $chain_clock $number] length [llength $members]"
  foreach member $members {
    puts $report "  [string map {\\ {}} $member]"
  }
}
close $report

set used [open $::env(ECO_SPARES_USED) w]
foreach inst $spare_cells {
  $inst setDoNotTouch 1
  if {![string match *_tie [$inst getName]]} {
    puts $used [$inst getName]
  }
}
close $used
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# CHANGED NETS
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
    lappend changed $net
  }
}
# A net that only gained pins keeps its wires, and the router adds the
# branches to its new pins. A net that lost a pin has a wire to a pin of
# another net now, so its wires come off and it is routed again.
set destroyed {}
foreach net $changed {
  set name [$net getName]
  set now [lmap iterm [$net getITerms] {$iterm getId}]
  set lost 0
  if {[dict exists $start_pins $name]} {
    foreach id [dict get $start_pins $name] {
      if {[lsearch -exact $now $id] < 0} {
        set lost 1
      }
    }
  }
  set high [lmap layer [wire_layers $net] {expr {$layer in $frozen_layers ? $layer : [continue]}}]
  if {[llength $high] > 0} {
    puts "ECO nets: $name has wires on $high"
  }
  if {$lost && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend destroyed $name
  }
}
puts "ECO nets: [llength $changed] with other pins: [lsort [lmap net $changed {$net getName}]]"
set names [open $::env(ECO_NETS) w]
puts $names [join [lsort [lmap net $changed {string map {\\ {}} [$net getName]}]] \n]
close $names
puts "ECO nets: [llength $destroyed] wires taken off: [lsort $destroyed]"

# ROUTE
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
puts "ECO antennas: [check_antennas] violations"

# START CELLS KEPT
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
    puts "ECO error: cell $name added, moved or changed"
    incr changed_cells
  }
}
if {$changed_cells > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "$changed_cells cells changed; [llength [$block getInsts]] cells against [dict size $start_cells] at the start."
}
puts "ECO cells: all [dict size $start_cells] start cells kept, none added"

write_db $::env(ECO_DB)

# NEW PATHS
eco_timing end
set new_pins [list -to [$flop getName]/D -to [$flop getName]/SI -to [$second getName]/SI \
  -to [$select_flop getName]/D -to [$select_flop getName]/SI -to [$select_second getName]/SI -to [$bit18_flop getName]/D \
  -to [$bit0_flop getName]/D -through [[$bit18_input getInst] getName]/[[$bit18_input getMTerm] getName] \
  -through [[$bit0_input getInst] getName]/[[$bit0_input getMTerm] getName]]
foreach {how pin} $new_pins {
  foreach scene {slow fast} {
    foreach side {max min} {
      set path [lindex [find_timing_paths $how [get_pins $pin] -path_delay $side -corner $scene] 0]
      puts [format "ECO path: %s %s %s slack %.1f ps from %s to %s" $pin $scene [expr {$side eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
report_checks -through [get_pins [$flop getName]/QN] -path_delay max -corner slow
report_checks -to [get_pins [$bit0_flop getName]/D] -path_delay max -corner slow
report_checks -to [get_pins [$flop getName]/SI] -path_delay min -corner fast
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow
