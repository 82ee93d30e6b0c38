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
# Clocking), and the tree builder makes the leaves of LVT buffers. The skew
# bound keeps the registers at the ports within sign-off's 30 ps of the mean
# arrival.
export TRUNK_ROOT_CELL = BUFx24_ASAP7_75t_SL
export TRUNK_TAP_CELL  = BUFx16f_ASAP7_75t_SL
CLOCK_LEAF_CELLS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
# The tree builder takes its cells from every library whatever the list says.
# Left free, it built SLVT leaves up to BUFx12f and sized every clock gate to
# ICGx5p33DC or more, although each gate drives one buffer, and the partition
# missed its power goal (run r18). While it builds, the SLVT cells, the
# buffers above BUFx8 and the gates above ICGx1 are barred.
export CLOCK_BARRED_CELLS = BUFx10_* BUFx12_* BUFx12f_* BUFx16f_* BUFx24_* BUF*_ASAP7_75t_SL \
  ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* ICGx6* ICGx8* ICG*_ASAP7_75t_SL
# The builder's own slew aim at the registers is 38 ps at SS. At 55 ps a leaf
# drives up to 32 registers in place of 23, the registers' clock pin power is
# flat from 20 to 80 ps, and sign-off allows 60 ps at TT.
export CTS_ARGS = -repair_clock_nets -max_skew 25 -max_slew 55 -buf_list {$(CLOCK_LEAF_CELLS)}

# SRAM CLOCKS AND PORT REGISTERS
# One fixed buffer for each SRAM's two clock pins, about 35 ps at TT against
# sign-off's 60 ps for register clock pins (specification, Release 2.0). A
# port register more than 20 ps before the mean at the tree step gets a
# small buffer ahead of its leaf. At 25 ps the output buffer's registers
# still came out 31.5 ps early on the routed layout, 6 ps past the estimate.
export SRAM_CLOCK_CELL = BUFx12f_ASAP7_75t_L
export PORT_REGISTER_LEAD = 20
export PORT_DELAY_CELL = BUFx2_ASAP7_75t_L
