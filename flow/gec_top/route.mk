# GLOBAL ROUTE
# The far row's buses cross the near row on M7 and on the free M6 bands, so
# the upper layers keep more of their tracks than the stock quarter leaves.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# The stock repair after global routing is replaced by the hook, which reads
# the constraints again first.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_post.tcl

# DETAILED ROUTE
# ASAP7 has no antenna rules, so the router's antenna repair has nothing to do.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
