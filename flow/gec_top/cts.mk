# CLOCK TREE
# The stock repair after the tree is skipped. The port budgets count from the
# tree's mean arrival at the strip's registers, so the hook after the tree
# reads the constraints again and repairs only then. The flow forgets
# SDC_FILE by that step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export TOP_SDC_FILE := $(SDC_FILE)

# A buffer for an input port whose pin meets logic after placement (hook
# after the tree).
export PORT_BUFFER_CELL = BUFx6f_ASAP7_75t_SL

# TRUNK AND LEAVES
# The trunk's cells are placed by the hook before the tree (specification,
# Clocking). Four delay stages leave the partitions' means a little behind the
# strip's at SS and ahead of it by under 10 ps at FF (run r17). The tree
# builder makes the leaves of SLVT buffers, and the skew bound keeps the
# strip's registers at the ports within sign-off's 30 ps of their mean
# arrival. The partitions' clock pins are sinks that carry the insertion delay
# of their views at the mean of their registers (top.mk, SLICE_SLOW_LIB).
export TRUNK_ROOT_CELL    = BUFx24_ASAP7_75t_SL
export TRUNK_BRANCH_CELL  = BUFx24_ASAP7_75t_SL
export TRUNK_COLUMN_CELL  = BUFx24_ASAP7_75t_SL
export TRUNK_NEAR_CELL    = BUFx12f_ASAP7_75t_SL
export TRUNK_DELAY_CELL   = BUFx12f_ASAP7_75t_SL
export TRUNK_DELAY_STAGES = 4
export TRUNK_STRIP_CELL   = BUFx24_ASAP7_75t_SL
# The shard inputs' first stage hangs on early taps of its own (specification,
# Release 2.0). Those taps drive no clock gate, so their leaves need none of
# the delay that balances the strip's ungated registers against its gated
# ones, and they come out ahead by that alone. Fed one stage before the end
# of the line, the first stage lay 36 ps before the strip's mean at FF, and
# its fanout to the broadcast registers took 2,027 hold buffers (run r21a).
# Six stages, two past the line's end, put it 13 to 16 ps before the mean,
# where its inputs and its fanout share the hold slack. The second entry,
# which the inputs reach without the head's select, takes one stage less
# (runs r21b to r21e).
export TRUNK_EARLY_STAGES = 6
export TRUNK_EARLIEST_STAGES = 5
export TRUNK_EARLIEST_REGISTERS = u_in_skid.second_*
export FIRST_STAGE_DECODE_PORTS = 8
# The leaves are the SLVT buffers that the tree builder takes at the top.
CLOCK_LEAF_CELLS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
# The tree builder sizes its leaves up to BUFx12f for the slew aim whatever
# the list says, which doubled the partition's clock power (run r18). The
# larger buffers are barred while it builds.
export CLOCK_BARRED_CELLS = BUFx10_* BUFx12_* BUFx12f_* BUFx16f_* BUFx24_*
export CTS_ARGS = -repair_clock_nets -max_skew 25 -buf_list {$(CLOCK_LEAF_CELLS)}

# REPAIR MARGINS
# They hold for every repair from here on. The ECO repairs hold to 6.5 ps,
# the gap to sign-off measured on the planned clock structure (run r17), and
# the stages keep the 4 ps of release 1.1: with 4.5 ps their hold buffers left
# one gcell edge over its capacity after global routing. The routed layout
# reads the median endpoint as its estimate did (the shard inputs 2.5 ps
# better, run r15c), and the ECO repairs the tail below its margin and takes
# out what the routed layout does not need. A stage margin of 11 ps, which
# covered the worst endpoint's gap, left 192 more hold buffers after the ECO
# (r15h against r15i).
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 4
