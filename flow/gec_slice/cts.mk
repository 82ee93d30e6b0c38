# CLOCK TREE
# The stock repair after the tree is skipped. The port budgets count from the
# tree's mean arrival, so the hook after the tree reads the constraints again
# and repairs only then. The flow forgets SDC_FILE by that step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SLICE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/cts_post.tcl
export SLICE_SDC_FILE := $(SDC_FILE)

# The skew bound keeps the registers at the ports within sign-off's 30 ps of
# the mean arrival.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25
