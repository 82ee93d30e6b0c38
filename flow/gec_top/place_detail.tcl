# READ MULTIPLEXER
# The register read multiplexer ORs 63 words into each of its 32 bits, and
# its AND-OR cells pack tight in the register block, across a column of the
# M5 straps' via stacks, where global routing came out one track over its
# capacity (run r28). Its cells are legalized with one site more on each side
# than the rest, which spreads their pins over more tracks.
set block [ord::get_db_block]
set mux_pad [expr {$::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) + 1}]
set mux_cells {}
foreach cell [get_fanin -to [get_pins u_reg_core.bridge_rdata*/D] -flat -only_cells] {
  if {![[[$block findInst [get_full_name $cell]] getMaster] isSequential]} {
    lappend mux_cells $cell
  }
}
set_placement_padding -instances $mux_cells -left $mux_pad -right $mux_pad
puts "Read multiplexer cells padded for legalization: [llength $mux_cells]"
