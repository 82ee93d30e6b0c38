SYNTHESIS = gatesyn
ROUTER = laypnr
EQUIVALENCE = eqcheck
SIMULATOR = poppy
ROUTER_EXE := $(shell command -v $(ROUTER))
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version; $(ROUTER) -version; $(EQUIVALENCE) --version)

# SYNTHESIS
# $(call synthesize,top,output folder,sources,defines,sdc)
# Anything that synthesis would drop or guess stops the run, but for the clock
# gates that the RTL places, which the dont-use list bars from inference only.
# The constraints may source the sign-off helpers, which synthesis reads only
# from folders that it is given.
SDC_HELPERS ?= /opt/signoff
synthesize = @echo 'Synthesis of $(1) in $(2)'; SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SOURCES='$(3)' SYNTH_DEFINES='$(4)' \
  SYNTH_SDC=$(5) SYNTH_SDC_DIR=$(SDC_HELPERS) SYNTH_INCLUDES='$(RTL_INCLUDES)' SYNTH_LIBS='$(SLOW_LIBS)' \
  SYNTH_LEFS='$(CELL_LEFS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS=$(THREADS) \
  $(SYNTHESIS) --run-record $(2)/run.json --no-guess --allow OUT-012 tools/synth.tcl > $(2)/synth.log 2>&1

# LAYOUT FLOW
# $(call layout_flow,config,work folder,sdc,targets) runs the stock flow on the
# router, from a netlist that synthesis has already written.
layout_flow = @echo 'Layout flow of $(1) in $(2)'; $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) SDC_FILE=$(abspath $(3)) \
  OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
  PLACE_EXTRA_REPORTS=$(abspath tools/place_report.tcl) $(4)

# HOLD REPAIR
# The router's hold repair pads every endpoint that meets the margin only
# narrowly unless told not to. On the routed top of release 1.0 that padding
# put in 2,965 of the ECO's 3,042 hold buffers, where 77 brought the 84
# endpoints under the margin up to it. Every hold repair of the flow takes
# these options.
export HOLD_REPAIR_OPTIONS = -hold_missed_only

# ROUTER SETTINGS
# Settings of the router's own, sourced by the top's floorplan hook and kept
# in its database from there on.
export ROUTER_SETTINGS = $(abspath tools/router_settings.tcl)

# ROUTER SESSION
# $(call router_session,script) with the script's settings in the environment
router_session = $(ROUTER_EXE) -exit -no_init -threads $(THREADS) $(1)

# EQUIVALENCE
# $(call equivalence,work folder,top,netlist,stages,sources,defines,clocks)
# Scan shifting is held off and the scan outputs are left out.
equivalence = @echo 'Equivalence of $(3) in $(1)'; EQ_LIBS='$(SLOW_LIBS)' EQ_INCLUDES='$(RTL_INCLUDES)' EQ_DEFINES='$(6)' \
  EQ_CLOCKS='$(7)' EQ_CONSTANTS='scan_en=0' EQ_REMOVE_PORTS='scan_out' \
  EQ_THREADS=$(THREADS) tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) > $(1).log 2>&1

# FLOW LOG CHECK
# $(call flow_log_check,log folder) fails on a constraint that matched nothing.
flow_log_check = tools/flow_log_check.sh $(1)

# SIMULATION
# $(call simulate,out folder,defines,seed,plusargs) runs bench runs in the
# four-state simulator, with the kit's models of the cells that the RTL
# instantiates.
SIM_CELL_MODELS = $(PLATFORM_FOLDER)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  $(PLATFORM_FOLDER)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
simulate = SIM_CELL_MODELS='$(SIM_CELL_MODELS)' tools/simulate.sh $(1) '$(2)' $(3) $(4)

# ROUTE SUMMARY
# $(call route_summary,grt|drt,log) prints the overflow that the last global
# route left, or the violations that the detailed router left.
route_summary = tools/route_summary.sh $(1) $(2)
