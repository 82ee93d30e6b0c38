# SPARE FLOPS OFF THE CLOCK
source $::env(FLOW_COMMON)/spare_flops_off.tcl

source $::env(FLOW_COMMON)/clock_trunk.tcl

# CLOCK WIRES
# The tree is routed on M4 to M6, so its wires are estimated as M5 rather than
# by the platform's mean of all layers.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Their clock pins leave the clock net here, and the
# hook after the tree joins them to the register tree.
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend ::sram_clock_pins $iterm
  }
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
puts "SRAM clock pins taken off core_clk: [llength $::sram_clock_pins]"

# REGIONS
# The south band lies below the lower SRAM tier, and the channels lie west and
# east of the core's middle.
set tier_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set tier_bottom [expr {min($tier_bottom, [[$inst getBBox] yMin])}]
  }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set regions {south {} west {} east {}}
foreach iterm [$clock_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  if {$y < $tier_bottom} {
    dict lappend regions south $iterm
  } elseif {$x < $middle} {
    dict lappend regions west $iterm
  } else {
    dict lappend regions east $iterm
  }
}

# TRUNK
# The root sits at the clock pin and drives one tap at the centroid of each
# region's clock gates and ungated registers.
set pin_box [$clock_port getBBox]
set root_master [$db findMaster $::env(TRUNK_ROOT_CELL)]
set trunk [clock_trunk_buffer clock_trunk_root $root_master [$pin_box xCenter] \
  [expr {[$core yMin] + [$root_master getHeight] / 2}] $clock_net]
set tap_master [$db findMaster $::env(TRUNK_TAP_CELL)]
set tap_nets {}
dict for {region iterms} $regions {
  lassign [pin_centroid $iterms] x y
  set tap [clock_trunk_buffer clock_trunk_$region $tap_master $x $y $trunk]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap
  }
  lappend tap_nets [$tap getName]
  puts [format "Trunk tap %s at %.1f %.1f um, %d sinks" $region [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [llength $iterms]]
}
detailed_placement

# LEAVES
# The tree builder works on the named nets only. It builds the leaves behind
# the clock gates first, so that each gate's clock pin carries their latency
# when the tap nets are built, and the ungated registers are delayed to meet
# the gated ones. The flow's own call then builds the trunk net, on which each
# tap carries its latency, and puts delay ahead of the early taps.
set_dont_use $::env(CLOCK_BARRED_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [clock_gate_nets]
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $tap_nets
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets [$trunk getName]"
