source $::env(FLOW_COMMON)/scan.tcl

# FIRST PLACEMENT
# A placement without timing gives the flops the places that the chains are
# ordered by. The timing-driven placement follows with the chains in.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# CHAINS
# Scan bits 32 to 38 carry seven chains on core_clk and bit 39 one on hclk.
# No chain may end on the first flop of a gec_sync.
scan_stitch {core_clk {32 33 34 35 36 37 38} hclk {39}} {*.meta$*} \
  $::env(REPORTS_DIR)/scan_chains.txt
