# CLOCK TREE
# The stock repair after the tree is skipped. The port budgets count from the
# tree's mean arrival, so the hook after the tree reads the constraints again
# and repairs only then. The flow forgets SDC_FILE by that step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SLICE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/cts_post.tcl
export SLICE_SDC_FILE := $(SDC_FILE)

# TRUNK AND LEAVES
# The trunk's cells are placed by the hook before the tree (specification,
# Clocking), and the tree builder makes the leaves of SLVT buffers. The skew
# bound keeps the registers at the ports within sign-off's 30 ps of the mean
# arrival.
export TRUNK_ROOT_CELL = BUFx24_ASAP7_75t_SL
export TRUNK_TAP_CELL  = BUFx16f_ASAP7_75t_SL
CLOCK_LEAF_CELLS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
# The tree builder sizes its leaves up to BUFx12f for the slew aim whatever
# the list says, which doubled the partition's clock power (run r18). The
# larger buffers are barred while it builds.
export CLOCK_LARGE_CELLS = BUFx10_* BUFx12_* BUFx12f_* BUFx16f_* BUFx24_*
export CTS_ARGS = -repair_clock_nets -max_skew 25 -buf_list {$(CLOCK_LEAF_CELLS)}
