# TOP LEVEL
TOP = build/gec_top
TOP_RTL = rtl/gec_top.v rtl/gec_reset_sync.v rtl/gec_sync.v rtl/gec_ahb_slave.v rtl/gec_reg_core.v \
          rtl/gec_regs.v rtl/gec_in_skid.v rtl/gec_front_end.v rtl/gec_repair_plan.v rtl/gec_tag_fifo.v \
          rtl/gec_broadcast.v rtl/gec_out_skid.v rtl/gec_out_model.v rtl/gec_clock_gate.v
TOP_SDC ?= constraints/gec_top.sdc
TOP_CONFIG = flow/gec_top/config.mk
TOP_RESULTS = $(TOP)/flow/results/asap7/gec_top/base
TOP_REPORTS = $(TOP)/flow/reports/asap7/gec_top/base
# The rule checks in flow/common are left out, so that a change to a check
# does not place the top again.
TOP_FLOW_FILES = $(wildcard flow/common/*.tcl flow/common/*.mk) tools/place_report.tcl tools/tools.mk \
  $(filter-out %/top.mk %/partition_paths.tcl %/image.tcl,$(wildcard flow/gec_top/*))

# PARTITION VIEWS
# The partition flow writes the abstract. Placement works on copies, so that
# a new abstract written meanwhile cannot mix with the old one in a run.
SLICE_ABSTRACT ?= $(SLICE)/abstract
SLICE_VIEWS = $(addprefix $(SLICE_ABSTRACT)/,gec_slice.lef gec_slice_slow.lib gec_slice_fast.lib)
TOP_VIEWS = $(TOP)/views
TOP_VIEW_SETTINGS = SLICE_LEF=$(abspath $(TOP_VIEWS))/gec_slice.lef \
  SLICE_SLOW_LIB=$(abspath $(TOP_VIEWS))/gec_slice_slow.lib SLICE_FAST_LIB=$(abspath $(TOP_VIEWS))/gec_slice_fast.lib

.PHONY: synth-gec_top place-gec_top image-gec_top paths-gec_top early-gec_top check-gec_top

# SYNTHESIS
# The partitions are cells of their slow timing view.
$(eval $(call content_stamp,$(TOP)/stamps/synth.sha,$(TOP_RTL) $(RTL_HEADERS) tools/synth.tcl $(TOP_SDC) $(SLICE_ABSTRACT)/gec_slice_slow.lib,$(MAC_COLUMNS) $(DONT_USE) $(SLOW_LIBS) $(TOOL_VERSIONS)))
$(TOP)/stamps/synth.sha: $(SLICE_ABSTRACT)/gec_slice.lef

$(TOP)/synth/gec_top.v: private SLOW_LIBS += $(TOP)/synth/gec_slice_slow.lib
$(TOP)/synth/gec_top.v: $(TOP)/stamps/synth.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(SLICE_ABSTRACT)/gec_slice_slow.lib $(@D)/
	$(call synthesize,gec_top,$(@D),$(TOP_RTL),GEC_MAC_COLUMNS=$(MAC_COLUMNS),$(TOP_SDC))
	grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt
	cp $@ $(TOP)/1_synth.v

synth-gec_top: $(TOP)/synth/gec_top.v

# PLACEMENT
# Floorplan, partitions, taps, power grid and pins, then scan, global and
# detailed placement of the strip.
$(eval $(call content_stamp,$(TOP)/stamps/place.sha,$(TOP)/synth/gec_top.v $(TOP_SDC) $(SLICE_VIEWS) $(TOP_FLOW_FILES),$(DONT_USE) $(TOOL_VERSIONS)))
$(TOP)/stamps/place.sha: $(TOP)/synth/gec_top.v $(SLICE_ABSTRACT)/gec_slice.lef

$(TOP)/placed/gec_top.def: $(TOP)/stamps/place.sha
	rm -rf $(TOP)/flow $(TOP_VIEWS) $(@D)
	mkdir -p $(TOP_RESULTS) $(TOP_VIEWS) $(@D)
	cp $(SLICE_VIEWS) $(TOP_VIEWS)/
	cp $(TOP)/synth/gec_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout_flow,$(TOP_CONFIG),$(TOP)/flow,$(TOP_SDC),$(TOP_VIEW_SETTINGS) do-1_synth do-floorplan do-place)
	$(call flow_log_check,$(TOP)/flow/logs)
	LAYOUT_DB=$(TOP_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(@D)/floorplan.def \
	  $(call router_session,flow/common/write_def.tcl) > $(@D)/write_def.log 2>&1
	cp $(TOP_RESULTS)/3_place.v $(@D)/gec_top.v
	cp $(TOP_REPORTS)/scan_chains.txt $(TOP_REPORTS)/bumps.tsv $(TOP_REPORTS)/3_place_*.rpt $(@D)/
	cp $(TOP_RESULTS)/3_place.odb $(@D)/gec_top.odb
	cp $(TOP_RESULTS)/3_place.def $@
	cat $(@D)/3_place_slack.rpt

place-gec_top: $(TOP)/placed/gec_top.def

# PARTITION PORT PATHS
# Wire length and top-side delay of every port path of the far row's outer
# and the near row's inner partitions, one corner per session.
PATHS_SESSION = PATHS_LEFS='$(CELL_LEFS) $(TOP_VIEWS)/gec_slice.lef' PATHS_DB=$(TOP)/placed/gec_top.odb \
  PATHS_SDC=$(TOP_SDC) PATHS_RC=$(PLATFORM_FOLDER)/setRC.tcl

paths-gec_top: $(TOP)/placed/gec_top.def
	$(PATHS_SESSION) PATHS_CORNER=slow PATHS_OUT=$(TOP)/placed/partition_paths_slow \
	  PATHS_LIBS='$(SLOW_LIBS) $(TOP_VIEWS)/gec_slice_slow.lib' \
	  $(call router_session,flow/gec_top/partition_paths.tcl) > $(TOP)/placed/partition_paths_slow.log 2>&1
	$(PATHS_SESSION) PATHS_CORNER=fast PATHS_OUT=$(TOP)/placed/partition_paths_fast \
	  PATHS_LIBS='$(FAST_LIBS) $(TOP_VIEWS)/gec_slice_fast.lib' \
	  $(call router_session,flow/gec_top/partition_paths.tcl) > $(TOP)/placed/partition_paths_fast.log 2>&1
	cat $(TOP)/placed/partition_paths_slow.txt $(TOP)/placed/partition_paths_fast.txt

# EARLY SIGN-OFF
early-gec_top: $(TOP)/placed/gec_top.def
	$(SIGNOFF) run signoff/gec_top.toml --early $<

# FLOORPLAN AND SCAN RULES
check-gec_top: $(TOP)/placed/gec_top.def
	@$(PYTHON) flow/common/check_top.py --config $(TOP_CONFIG) \
	  --floorplan $(TOP)/placed/floorplan.def --placed $< --chain-report $(TOP)/placed/scan_chains.txt \
	  --lefs $(CELL_LEFS) $(TOP_VIEWS)/gec_slice.lef --partition gec_slice --instance u_slice --columns 4 \
	  --aspect 2 --channel 12 --top-layer M7 --supply-layers M8 M9 \
	  --chains core_clk:32-38 hclk:39 --sync-pattern '*u_*sync*.meta*' --slvt 0.35

# LAYOUT PICTURE
image-gec_top: $(TOP)/placed/gec_top.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(CELL_LEFS) $(TOP_VIEWS)/gec_slice.lef' IMAGE_DEF=$< \
	  IMAGE_PNG=$(TOP)/placed/gec_top.png \
	  $(OPENROAD) -exit -no_init flow/gec_top/image.tcl > $(TOP)/placed/image.log 2>&1
	@echo $(TOP)/placed/gec_top.png

# PROJECT TEST
# The top is placed on every landing; its early sign-off waits for the
# partition's typical view.
TOP_TESTS = place-gec_top check-gec_top
