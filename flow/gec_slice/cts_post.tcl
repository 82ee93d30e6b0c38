# The platform bars every clock gate, and the barred list names some of them,
# so the platform's list is set again.
unset_dont_use $::env(CLOCK_BARRED_CELLS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS AFTER THE TREE
# The port delays now count from the mean arrival at the registers. The
# register that stands for the mean is chosen as they are read, so the tree's
# wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# UNGATED TREE NETS
# A net of the tree counts if the way back to the clock port passes buffers
# alone. These nets feed the clock gates and the ungated registers.
set ungated {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set trace $net
  set source $driver
  while {$source ne "" && [string match BUF* [[$source getMaster] getName]]} {
    set trace [[$source findITerm A] getNet]
    set source ""
    foreach iterm [$trace getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
  }
  if {[llength [$trace getBTerms]] > 0} {
    lappend ungated [list $driver $net]
  }
}

# EARLY NETS
# The SRAMs are clocked a little ahead of the registers. That costs nothing at
# their inputs, which come straight from registers, and it spares the hold
# buffers that their 50 ps hold time would take. A net qualifies if the clock
# reaches it 80 ps or more before the registers' mean at the slow corner, so
# that one more buffer still leaves the SRAM ahead.
set mean [mean_clock_arrival core_clk slow]
set early {}
foreach candidate $ungated {
  set pin [get_pins [[lindex $candidate 0] getName]/Y]
  with_output_to_variable text {report_arrival -scene slow $pin}
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "No clock arrival at [get_full_name $pin]."
  }
  if {$arrival <= $mean - 80} {
    lappend early $candidate
  }
}
if {[llength $early] == 0} {
  error "The clock tree has no ungated net 80 ps ahead of the registers."
}
puts [format "Registers' mean clock arrival %.1f ps, %d of %d ungated nets 80 ps ahead" $mean [llength $early] \
  [llength $ungated]]

# SRAM CLOCK BUFFERS
# Each SRAM gets a buffer of one fixed size, fed from the nearest early net
# and placed in the channel beside its clock pins. The buffer's centre sits
# under the M5 strap nearest the pins on the channel side, and at least four
# rows below the core's north edge, so that its current reaches the grid over
# a short rail (the worst IR drop of release 1.2 lay at such a buffer at the
# north edge).
set db [ord::get_db]
set core [$block getCoreArea]
set m5 [[ord::get_db_tech] findLayer M5]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5 && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
if {[llength $straps] == 0} {
  error "No M5 strap found."
}
set buffer_master [$db findMaster $::env(SRAM_CLOCK_CELL)]
set row_height [$buffer_master getHeight]
set highest [expr {[$core yMax] - 4 * $row_height}]
set srams {}
foreach iterm $::sram_clock_pins {
  dict lappend srams [$iterm getInst] $iterm
}
dict for {sram pins} $srams {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set best ""
  foreach candidate $early {
    lassign $candidate driver net
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver $net]
    }
  }
  lassign $best distance driver parent

  set column ""
  foreach strap $straps {
    set reach [expr {$side * ($strap - $pin_x)}]
    if {$reach >= round(2.0 * $dbu) && ($column eq "" || $reach < $side * ($column - $pin_x))} {
      set column $strap
    }
  }
  if {$column eq ""} {
    error "No M5 strap beside the clock pins of [$sram getName]."
  }

  set name "[$sram getName]_clock"
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set y [expr {min($pin_y, $highest) - $row_height / 2}]
  $buffer setLocation [expr {$column - [$buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clocked from %s, %.1f um away, buffer at x = %.2f um" [$sram getName] \
    [$parent getName] [expr {$distance / double($dbu)}] [expr {$column / double($dbu)}]]
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# PORT REGISTER LEAVES
# The port budgets hold for port registers within 30 ps of the mean arrival
# (specification, Clock budgets). The output buffer's registers hang on
# ungated leaves of the south tap, which come out early. A leaf that clocks a
# port register more than PORT_REGISTER_LEAD before the mean at SS gets a
# small buffer ahead of its driver, which delays all of its registers. The
# step is repeated, up to three rounds, on the delayed tree. A buffer after
# the leaf driver, of the driver's size, cost 0.15 mW for 23 leaves (run
# r21), and a delay at the trunk tap moves the other registers of the region
# and the mean with it.
set port_clock_pins [get_fanin -to [get_ports {out_data[*] out_valid}] -startpoints_only]
foreach pin [get_fanout -from [get_ports {core_rst_n cmd_valid cmd_word[*] in_data[*] out_ready}] -endpoints_only] {
  lappend port_clock_pins {*}[get_pins -quiet [get_full_name [$pin instance]]/CLK]
}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk slow]
  set early_leaves {}
  set earliest 0
  foreach pin $port_clock_pins {
    if {[get_property [$pin instance] is_macro] || [llength [get_pins -quiet [get_full_name [$pin instance]]/CLK]] == 0} {
      continue
    }
    with_output_to_variable text {report_arrival -scene slow $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early_arrival late_arrival]} {
      continue
    }
    set offset [expr {($early_arrival + $late_arrival) / 2 - $mean}]
    set earliest [expr {min($earliest, $offset)}]
    if {$offset < -$::env(PORT_REGISTER_LEAD)} {
      set net [[$block findITerm [get_full_name $pin]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          dict set early_leaves [[$iterm getInst] getName] 1
        }
      }
    }
  }
  puts [format "Port registers, round %d: mean %.1f ps, earliest %.1f ps from it, %d leaves to delay" $round \
    $mean $earliest [dict size $early_leaves]]
  if {[dict size $early_leaves] == 0} {
    break
  }
  foreach driver [dict keys $early_leaves] {
    lassign [[$block findInst $driver] getLocation] x y
    insert_buffer -buffer_cell $::env(PORT_DELAY_CELL) -load_pins [get_pins $driver/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_leaf_delay -net_name ${driver}_delayed
  }
  foreach inst [$block getInsts] {
    if {[string match port_leaf_delay* [$inst getName]]} {
      [[$inst findITerm A] getNet] setSigType CLOCK
      [[$inst findITerm Y] getNet] setSigType CLOCK
    }
  }
  detailed_placement
}

# SPARE FLOPS ON LEAVES
source $::env(FLOW_COMMON)/spare_flops.tcl

# CLOCK CELLS KEPT
# Timing repair would size the clock gates and buffers up and swap them to
# SLVT, for slack that the built tree already gives. It leaves them alone, so
# that the tree keeps the cells it was built and balanced with.
puts "Clock cells kept from repair: [keep_clock_cells]"

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper -setup

# Setup repair resizes clock buffers too, and moves the mean arrival away
# from the register that stood for it. The constraints are read again before
# hold repair.
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_OPTIONS)
source $::env(FLOW_COMMON)/hold_trim.tcl
hold_trim $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
