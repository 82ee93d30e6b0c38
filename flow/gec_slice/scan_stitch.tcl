source $::env(FLOW_COMMON)/scan.tcl

# FIRST PLACEMENT
# A placement without timing gives the flops the places that the chains are
# ordered by. The timing-driven placement follows with the chains in.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# CHAINS
# Four chains on core_clk. The partition holds no synchronizer, so no
# instance is barred from a chain's end.
scan_stitch {core_clk {0 1 2 3}} {} $::env(REPORTS_DIR)/scan_chains.txt
