# CLOCK WIRES
# The tree is routed on M4 to M6, so its wires are estimated as M5 rather than
# by the platform's mean of all layers.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Their clock pins leave the clock net here, and the
# hook after the tree joins them to the register tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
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
