# CLOCK TREE
# The stock repair after the tree is skipped. The port budgets count from the
# tree's mean arrival at the strip's registers, so the hook after the tree
# reads the constraints again and repairs only then. The flow forgets
# SDC_FILE by that step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export TOP_SDC_FILE := $(SDC_FILE)

# The skew bound keeps the strip's registers at the ports within sign-off's
# 30 ps of their mean arrival. The partitions' clock pins are sinks that carry
# the insertion delay of their views, which this step reads at the mean of
# their registers (top.mk, TREE_SETTINGS). The ECO evens out what the routed
# wires change.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25

# REPAIR MARGINS
# They hold for every repair from here on. The hold margin is the ECO's 4 ps,
# which covers the gap to sign-off. The routed layout reads the median
# endpoint as its estimate did (the shard inputs 2.5 ps better, run r15c),
# and the ECO repairs the tail below the margin and takes out what the routed
# layout does not need. A stage margin of 11 ps, which covered the worst
# endpoint's gap, left 192 more hold buffers after the ECO (r15h against r15i).
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 4
