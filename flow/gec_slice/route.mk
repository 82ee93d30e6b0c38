# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/grt_pre.tcl

# DETAILED ROUTE
# ASAP7 has no antenna rules, so the router's antenna repair has nothing to do.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
