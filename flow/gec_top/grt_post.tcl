# CONSTRAINTS ON GLOBAL ROUTES
# The port delays count from the mean clock arrival, and the register that
# stands for it was chosen on the placement's estimates when the constraints
# were last read. They are read again on the global routes, so that this
# repair times the ports from the register at the mean.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# DESIGN RULES
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# TIMING REPAIR
estimate_parasitics -global_routing
repair_timing_helper -setup

# Setup repair resizes clock buffers too, and moves the mean arrival away
# from the register that stood for it. The constraints are read again before
# hold repair.
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_OPTIONS)
source $::env(FLOW_COMMON)/hold_trim.tcl
hold_trim $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
