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
# Each SRAM gets a copy of the driver of the nearest early net, fed from that
# net and placed in the channel beside its clock pins.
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

  set name "[$sram getName]_clock"
  set copy [odb::dbInst_create $block [$driver getMaster] "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $copy setLocation [expr {$pin_x + $side * round(2.0 * $dbu)}] [expr {$pin_y - [[$copy getMaster] getHeight] / 2}]
  $copy setPlacementStatus PLACED
  puts [format "SRAM %s clocked from %s (%s), %.1f um away" [$sram getName] [$parent getName] \
    [[$driver getMaster] getName] [expr {$distance / double($dbu)}]]
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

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
