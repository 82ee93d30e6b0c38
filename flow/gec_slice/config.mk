SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_FLOW)/../..)
include $(PROJECT_DIR)/flow/common/orfs.mk

export DESIGN_NAME = gec_slice
export DESIGN_NICKNAME = gec_slice
export FLOW_COMMON = $(PROJECT_DIR)/flow/common
export SDC_FILE ?= $(PROJECT_DIR)/constraints/gec_slice.sdc

# CORNERS
# Every step times the slow and the fast corner. The SRAM has one view, which
# serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The core is 1900 sites by 322 rows (102.6 x 86.94 um), for a starting
# utilization near 53%. The outline is 15.7 um wider than tall, so that four
# columns and two rows of it, with 10 um channels and the 35 um strip, make a
# 2:1 top. Two SRAM tiers (67.2 um) fill the northern three quarters over the
# MAC array, and the channels come out at 34.6 um.
export DIE_AREA = 0 0 104.76 89.1
export CORE_AREA = 1.08 1.08 103.68 88.02
export PIN_ORDER_FILE = $(SLICE_FLOW)/pin_order.txt
export FOOTPRINT_TCL = $(SLICE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export TAPCELL_TCL = $(SLICE_FLOW)/tapcell.tcl
export SRAM_NAME = fakeregfile_128x64

# POWER GRID AND ROUTING
# The block routes on M2 to M6. A band of 3.6 um in every 10.8 um of M6 is
# left to the top.
export MAX_ROUTING_LAYER = M6
export M6_BAND_PERIOD = 10.8
export M6_BAND_HEIGHT = 3.6
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/m6_reserve.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_outputs.tcl

# SPARE CELLS
# The clusters aim 3 um inside the 25 um limit, for where their cells land and
# for later legalization.
export SPARE_REACH     = 22
export SPARE_MIN_SHARE = 0.6

# REPAIR MARGINS
# They hold for every repair from the floorplan on. The hold margin is that
# of release 1.1, the ECO's 2 ps then and 1 ps for the gap by which the routed
# block read its worst hold below the global routes' estimate in run r14.
# The ECO now repairs to 6.5 ps (eco.tcl). The stages keep 3 ps, because at
# 7.5 ps their hold buffers crowded the SRAMs' pins and detailed routing left
# 588 violations over them (run r17). The routed wires of a few nets come out
# longer than their global routes, which the slew and load margins (in
# percent) allow for.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 3
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# LATER STAGES
# Their settings stand in files of their own, so that a change there does not
# place the block again. Nothing in them may bear on an earlier stage.
include $(SLICE_FLOW)/cts.mk $(SLICE_FLOW)/route.mk
