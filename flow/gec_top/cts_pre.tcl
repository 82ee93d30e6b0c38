# SPARE FLOPS OFF THE CLOCK
source $::env(FLOW_COMMON)/spare_flops_off.tcl

source $::env(FLOW_COMMON)/clock_trunk.tcl

# CLOCK WIRES
# The tree is routed on M4 to M7, so its wires are estimated as M5 rather than
# by the platform's mean of all layers.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

# COLUMNS
# Each column's two partition pins share one x. The trunk runs along the middle
# of the strip, between the core's south edge and the near row.
set columns {}
set row_bottom [$core yMax]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lassign [$iterm getAvgXY] found x y
    dict set columns $x {}
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set columns [lsort -integer [dict keys $columns]]
if {[llength $columns] != 4} {
  error "The partition clock pins lie in [llength $columns] columns, not four."
}
set trunk_y [expr {([$core yMin] + $row_bottom) / 2}]
puts [format "Partition columns at %s um, trunk at y = %.1f um" \
  [join [lmap x $columns {format %.1f [expr {$x / double($dbu)}]}] ", "] [expr {$trunk_y / double($dbu)}]]

# H-TREE
# Root at the clock pin, a branch midway between the two columns of each half,
# and a tap under each column's pins, so that every column tap lies as far
# from the root as the others.
set root_master [$db findMaster $::env(TRUNK_ROOT_CELL)]
set branch_master [$db findMaster $::env(TRUNK_BRANCH_CELL)]
set column_master [$db findMaster $::env(TRUNK_COLUMN_CELL)]
set trunk [clock_trunk_buffer clock_trunk_root $root_master [[$clock_port getBBox] xCenter] \
  [expr {[$core yMin] + [$root_master getHeight]}] $clock_net]
set column_nets {}
set branch_nets {}
foreach {west east} $columns side {west east} {
  set branch [clock_trunk_buffer clock_trunk_branch_$side $branch_master [expr {($west + $east) / 2}] \
    $trunk_y $trunk]
  lappend branch_nets $branch
  foreach x [list $west $east] {
    set index [lsearch $columns $x]
    lappend column_nets [clock_trunk_buffer clock_trunk_column$index $column_master $x $trunk_y $branch]
  }
}

# CLOCK GATES
# Each gate moves to the centroid of the registers that it gates, so that its
# leaves stay short and it joins the strip tap of their column. Placement
# leaves the output buffer's lane gates by the ready logic in the middle, up
# to 200 um from their lanes.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers $iterm
    }
  }
  lassign [pin_centroid $registers] x y
  $inst setLocation $x $y
}
detailed_placement

# SINKS
# A far partition's pin hangs on its column tap, and a near one on a driver
# that stands in for the far pin's longer wire. Every other sink goes to the
# column nearest it in x.
set near_master [$db findMaster $::env(TRUNK_NEAR_CELL)]
set strip_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clock_trunk_root"} {
    continue
  }
  set is_partition [expr {[[$inst getMaster] getType] eq "BLOCK"}]
  if {$is_partition} {
    lassign [$iterm getAvgXY] found x y
  } else {
    lassign [$inst getLocation] x y
  }
  set index 0
  for {set candidate 1} {$candidate < 4} {incr candidate} {
    if {abs($x - [lindex $columns $candidate]) < abs($x - [lindex $columns $index])} {
      set index $candidate
    }
  }
  set column_net [lindex $column_nets $index]
  $iterm disconnect
  if {!$is_partition} {
    dict lappend strip_sinks $index $iterm
  } elseif {$y > $row_bottom + [[$inst getMaster] getHeight] / 2} {
    $iterm connect $column_net
  } else {
    set column_x [lindex $columns $index]
    $iterm connect [clock_trunk_buffer clock_trunk_near$index $near_master $column_x \
      [expr {$trunk_y + [$near_master getHeight]}] $column_net]
  }
}

# FIRST STAGE
# The registers that capture the shard inputs are clocked from early taps of
# their own, so that their hold at a 0 ps minimum input delay needs few
# buffers (specification, Release 2.0). A register that also drives an
# output port, such as the ready, stays on the strip tap, because its output
# budget counts from the mean. A register that decodes more inputs than
# FIRST_STAGE_DECODE_PORTS, such as the malformed flag over the 17 reserved
# bits, stays on the strip tap too: at 832 ps its decode needs more than the
# early lead leaves of the 450 ps input budget (run r26), and the decode's own
# depth covers its hold. The second entry, which the inputs reach without a
# select, hangs on a tap of its own one stage earlier still.
set output_registers {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  dict set output_registers [get_full_name $pin] 1
}
set first_stage {}
set decoders 0
foreach pin [get_fanout -from [get_ports s_axis_t*] -endpoints_only] {
  set instance [get_full_name [$pin instance]]
  set iterm [$block findITerm $instance/CLK]
  set ports [lsearch -all -inline -not [lmap start [get_fanin -to $pin -startpoints_only] {get_full_name $start}] */*]
  if {$iterm ne "NULL" && [llength $ports] > $::env(FIRST_STAGE_DECODE_PORTS)} {
    incr decoders
    continue
  }
  if {$iterm ne "NULL" && ![dict exists $output_registers $instance/CLK]} {
    dict set first_stage [$iterm getInst] [expr {[string match $::env(TRUNK_EARLIEST_REGISTERS) $instance] ? \
      "earliest" : "early"}]
  }
}
puts "First-stage registers on the early taps: [dict size $first_stage], decoders left on the strip taps: $decoders"

# STRIP TAPS
# The strip's path from the column tap must match a partition's, its pin's
# wire and its insertion delay. A delay line beside the column tap takes the
# difference, and the strip tap sits at the centroid of the column's sinks.
# The early taps sit at the centroids of the column's first-stage registers,
# after their own number of delay stages, which share the strip's line as
# far as it goes.
set delay_master [$db findMaster $::env(TRUNK_DELAY_CELL)]
set strip_master [$db findMaster $::env(TRUNK_STRIP_CELL)]
set tap_stages [dict create strip $::env(TRUNK_DELAY_STAGES) early $::env(TRUNK_EARLY_STAGES) \
  earliest $::env(TRUNK_EARLIEST_STAGES)]
set strip_nets {}
for {set index 0} {$index < 4} {incr index} {
  set column_x [lindex $columns $index]
  set feeds [list [lindex $column_nets $index]]
  for {set stage 0} {$stage < [tcl::mathfunc::max {*}[dict values $tap_stages]]} {incr stage} {
    set name [expr {$stage < $::env(TRUNK_DELAY_STAGES) ? "clock_trunk_delay${index}_$stage" : \
      "clock_trunk_early${index}_$stage"}]
    lappend feeds [clock_trunk_buffer $name $delay_master $column_x \
      [expr {$trunk_y - ($stage + 1) * [$delay_master getHeight]}] [lindex $feeds end]]
  }
  set sinks {strip {} early {} earliest {}}
  foreach iterm [dict get $strip_sinks $index] {
    set group [expr {[dict exists $first_stage [$iterm getInst]] ? [dict get $first_stage [$iterm getInst]] : "strip"}]
    dict lappend sinks $group $iterm
  }
  dict for {group stages} $tap_stages {
    set tap_sinks [dict get $sinks $group]
    if {[llength $tap_sinks] == 0} {
      continue
    }
    lassign [pin_centroid $tap_sinks] x y
    set strip [clock_trunk_buffer clock_trunk_$group$index $strip_master $x $y [lindex $feeds $stages]]
    foreach iterm $tap_sinks {
      $iterm connect $strip
    }
    lappend strip_nets [$strip getName]
    puts "[$strip getName]: [llength $tap_sinks] sinks"
  }
}
detailed_placement

# TRUNK WIRES
# Double width and spacing from the root to the far partition pins
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat [list $trunk] $branch_nets $column_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# LEAVES
# The tree builder works on the named nets only: first the nets behind the
# clock gates and the fabric clock, then the strip taps, on which each gate's
# clock pin carries the latency of its leaves. The flow's own call builds the
# strip taps.
set_dont_use $::env(CLOCK_BARRED_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [concat [clock_gate_nets] [[[$block findBTerm hclk] getNet] getName]]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$strip_nets}"
