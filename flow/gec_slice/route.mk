# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/grt_pre.tcl

# The stock repair after global routing is replaced by the hook, which reads
# the constraints again first.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/grt_post.tcl

# DETAILED ROUTE
# ASAP7 has no antenna rules, so the router's antenna repair has nothing to do.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
