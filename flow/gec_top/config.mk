TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
include $(PROJECT_DIR)/flow/common/orfs.mk

export DESIGN_NAME     = gec_top
export DESIGN_NICKNAME = gec_top
export FLOW_COMMON     = $(PROJECT_DIR)/flow/common

# INPUTS
# The synthesized netlist, the constraints and the partition's views are
# passed in by top.mk; they are only defaulted here, to the routed partition.
export SDC_FILE    ?= $(PROJECT_DIR)/constraints/gec_top.sdc
SLICE_VIEWS        ?= $(PROJECT_DIR)/build/gec_top/views/routed
SLICE_LEF          ?= $(SLICE_VIEWS)/gec_slice.lef
SLICE_SLOW_LIB     ?= $(SLICE_VIEWS)/gec_slice_slow.lib
SLICE_FAST_LIB     ?= $(SLICE_VIEWS)/gec_slice_fast.lib
SLICE_GDS          ?= $(SLICE_VIEWS)/gec_slice.gds

# CORNERS
# The SRAM view stands beside the partition's at both corners, as in the
# partition's own flow.
SRAM_LIB                = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export CORNERS          = slow fast
export ADDITIONAL_LEFS += $(SLICE_LEF)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB) $(SRAM_LIB)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB) $(SRAM_LIB)
export ADDITIONAL_LIBS += $(SLICE_SLOW_LIB)
export ADDITIONAL_GDS  += $(SLICE_GDS)

# FLOORPLAN
# Four columns of two partitions over a strip for the top's own logic. With
# 104.76 x 89.1 um partitions and 10.15 um channels the columns span 449.5 um
# and the rows end 223.6 um up, so a 2:1 die of 459 x 229.5 um leaves about
# 5 um at the west, east and north edges.
export DIE_AREA           = 0 0 459.0 229.5
export CORE_AREA          = 1.08 1.08 457.92 228.42
export TOP_STRIP_HEIGHT   = 35.0
export TOP_CHANNEL        = 10.0
export TOP_CHANNEL_MAX    = 12.0
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl

# PARTITIONS
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# TAPS AND PINS
export TAPCELL_TCL       = $(TOP_FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL  = $(TOP_FLOW_DIR)/pins.tcl
export TOP_PIN_LIST      = $(TOP_FLOW_DIR)/release_2_1_pins.txt
export TOP_PIN_LAYER     = M5

# POWER GRID
export PDN_TCL      = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl
export BUMP_PITCH   = 40.0
export BUMP_ROW     = 5.0

# ROUTING
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(TOP_FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW_DIR)/place_release.tcl
export PRE_DETAIL_PLACE_TCL          = $(TOP_FLOW_DIR)/place_detail.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_COMMON)/place_outputs.tcl
export TOP_BROADCAST_BAND            = 4.32

# The strip is spread thinner than its third in use would need, because in its
# middle the front end's wires to the broadcast bands cross the via stacks of
# the M5 supply straps, and at 0.45 global routing left edges there over their
# capacity.
export PLACE_DENSITY                 = 0.40

# SPARE CELLS
# The clusters aim 4 um inside the 40 um limit, for where their cells land and
# for later legalization.
export SPARE_REACH     = 36
export SPARE_MIN_SHARE = 0.6

# DESIGN RULE MARGINS
# As in the partition, a fifth of each slew and load limit is kept in hand for
# routed wires that come out longer than their estimates. Without a margin of
# its own the router keeps a wider one and buffered 212 nets that met their
# limits at 59% to 100% of them in release 1.0.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# LATER STAGES
# Their settings stand in files of their own, so that a change there does not
# place the top again. Nothing in them may bear on placement.
include $(TOP_FLOW_DIR)/cts.mk $(TOP_FLOW_DIR)/route.mk $(TOP_FLOW_DIR)/final.mk
