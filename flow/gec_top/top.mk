# TOP LEVEL
TOP = build/gec_top
TOP_RTL = rtl/gec_top.v rtl/gec_reset_sync.v rtl/gec_sync.v rtl/gec_ahb_slave.v rtl/gec_reg_core.v \
          rtl/gec_regs.v rtl/gec_in_skid.v rtl/gec_front_end.v rtl/gec_repair_plan.v rtl/gec_tag_fifo.v \
          rtl/gec_broadcast.v rtl/gec_out_skid.v rtl/gec_out_model.v rtl/gec_clock_gate.v
TOP_SDC ?= constraints/gec_top.sdc
TOP_CONFIG = flow/gec_top/config.mk
TOP_RESULTS = $(TOP)/flow/results/asap7/gec_top/base
TOP_REPORTS = $(TOP)/flow/reports/asap7/gec_top/base

# The back end's settings and hooks, the scripts run outside the flow and the
# rule checks in flow/common are left out, so that a change to them does not
# place the top again.
TOP_CTS_FILES = $(wildcard flow/gec_top/cts*) flow/common/hold_trim.tcl flow/common/clock_trunk.tcl flow/common/port_buffers.tcl
TOP_ROUTE_FILES = $(wildcard flow/gec_top/route.mk flow/gec_top/grt_*) flow/common/hold_trim.tcl
TOP_ECO_FILES = flow/gec_top/eco.tcl flow/common/stage_load.tcl flow/common/eco_route.tcl flow/common/hold_trim.tcl \
  flow/common/port_buffers.tcl
TOP_FINAL_FILES = $(wildcard flow/gec_top/final*)
TOP_FLOW_FILES = $(filter-out %/stage_load.tcl %/stage_report.tcl %/clock_insertion.tcl %/write_abstract.tcl %/hold_trim.tcl %/eco_route.tcl %/clock_trunk.tcl %/port_buffers.tcl,$(wildcard flow/common/*.tcl)) \
  $(wildcard flow/common/*.mk) tools/place_report.tcl tools/router_settings.tcl tools/tools.mk \
  $(filter-out %/top.mk %/partition_paths.tcl %/image.tcl %/flat_timing.tcl %/flat_report.tcl %/bump_sources.tcl \
    $(TOP_CTS_FILES) $(TOP_ROUTE_FILES) $(TOP_ECO_FILES) $(TOP_FINAL_FILES),$(wildcard flow/gec_top/*))

# PARTITION VIEWS
# The top is laid out twice. Synthesis and the placement that continuous
# integration runs take views of the placed partition, whose clocks are ideal,
# so that they need no routed partition. The back end places the top again on
# the routed partition's views and takes it to GDS. Both read copies of their
# own, so that views written meanwhile cannot mix with the old ones in a run.
PLACED_VIEWS = $(TOP)/views/placed
ROUTED_VIEWS = $(TOP)/views/routed
view_settings = SLICE_VIEWS=$(abspath $(1))

.PHONY: synth-gec_top place-gec_top image-gec_top paths-gec_top early-gec_top check-gec_top \
        place-routed-gec_top cts-gec_top grt-gec_top route-gec_top eco-gec_top final-gec_top gds-gec_top \
        picture-gec_top flat-gec_top bumps-gec_top offsets-gec_top

# PLACED PARTITION VIEWS
# Each corner's timing view is written in a session of its own.
PLACED_VIEW_SESSION = LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb ABSTRACT_SDC=$(SLICE_SDC) SDC_MODE=view \
  ABSTRACT_RC=$(PLATFORM_FOLDER)/setRC.tcl RESERVED_LAYER=M6

$(eval $(call content_stamp,$(TOP)/stamps/placed_views.sha,$(SLICE)/placed/gec_slice.def flow/common/write_abstract.tcl $(SLICE_SDC),$(TOOL_VERSIONS)))
$(TOP)/stamps/placed_views.sha: $(SLICE)/placed/gec_slice.def

$(PLACED_VIEWS)/gec_slice.lef: $(TOP)/stamps/placed_views.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	@$(PLACED_VIEW_SESSION) ABSTRACT_LIBS='$(SLOW_LIBS)' ABSTRACT_LEF=$@ \
	  $(call router_session,flow/common/write_abstract.tcl) > $(@D)/lef.log 2>&1
	@$(PLACED_VIEW_SESSION) ABSTRACT_LIBS='$(SLOW_LIBS)' ABSTRACT_LIB=$(@D)/gec_slice_slow.lib ABSTRACT_NAME=gec_slice_slow \
	  $(call router_session,flow/common/write_abstract.tcl) > $(@D)/slow.log 2>&1
	@$(PLACED_VIEW_SESSION) ABSTRACT_LIBS='$(FAST_LIBS)' ABSTRACT_LIB=$(@D)/gec_slice_fast.lib ABSTRACT_NAME=gec_slice_fast \
	  $(call router_session,flow/common/write_abstract.tcl) > $(@D)/fast.log 2>&1
	@$(PLACED_VIEW_SESSION) ABSTRACT_LIBS='$(TYPICAL_LIBS)' ABSTRACT_LIB=$(@D)/gec_slice_typical.lib ABSTRACT_NAME=gec_slice_typical \
	  $(call router_session,flow/common/write_abstract.tcl) > $(@D)/typical.log 2>&1
	@ls $(@D)

# ROUTED PARTITION VIEWS
# The partition's abstract, GDS, final netlist and parasitics, as one set,
# and a table of its registers' mean clock insertion delay by the slew at its
# clock pin, one corner per session, against which the top's tree is balanced.
# The timing views state the earliest and the latest register's insertion
# delay, and the tree builder balances the clock pin against the latest. The
# back end therefore reads copies of the timing views whose clock tree paths
# both give the mean from the table. At the slow corner each budgeted output
# of that copy also leaves its pin as late as its budget allows, so that the
# top is timed against the budgets from placement on. Flat timing reads the
# partition's netlist and parasitics instead.
ROUTED_VIEW_SOURCES = $(addprefix $(SLICE)/abstract/gec_slice,.lef _slow.lib _fast.lib _typical.lib) \
  $(SLICE)/6_final.gds $(SLICE)/6_final.v $(SLICE_RESULTS)/6_final.spef
INSERTION_SESSION = SDC_MODE=view INSERTION_NETLIST=$(@D)/gec_slice.v INSERTION_DESIGN=gec_slice \
  INSERTION_SPEF=$(@D)/gec_slice.spef INSERTION_SDC=$(SLICE_SDC) INSERTION_CLOCK=core_clk \
  INSERTION_SLEWS='10 30 60 90 120 160' INSERTION_OUT=$(@D)/gec_slice_insertion.tsv

$(eval $(call content_stamp,$(TOP)/stamps/routed_views.sha,$(ROUTED_VIEW_SOURCES) flow/common/clock_insertion.tcl scripts/tree_view.py scripts/budget_view.py $(SLICE_SDC),$(TOOL_VERSIONS)))
$(TOP)/stamps/routed_views.sha: $(SLICE)/abstract/gec_slice.lef $(SLICE)/6_final.gds

$(ROUTED_VIEWS)/gec_slice.lef: $(TOP)/stamps/routed_views.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(filter $(SLICE)/abstract/%,$(ROUTED_VIEW_SOURCES)) $(@D)/
	cp $(SLICE)/6_final.gds $(@D)/gec_slice.gds
	cp $(SLICE)/6_final.v $(@D)/gec_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(@D)/gec_slice.spef
	printf 'corner\tslew_ps\tmean_ps\n' > $(@D)/gec_slice_insertion.tsv
	@$(INSERTION_SESSION) INSERTION_CORNER=slow INSERTION_LIBS='$(SLOW_LIBS)' \
	  $(call router_session,flow/common/clock_insertion.tcl) > $(@D)/insertion_slow.log 2>&1
	@$(INSERTION_SESSION) INSERTION_CORNER=fast INSERTION_LIBS='$(FAST_LIBS)' \
	  $(call router_session,flow/common/clock_insertion.tcl) > $(@D)/insertion_fast.log 2>&1
	cat $(@D)/gec_slice_insertion.tsv
	for corner in slow fast; do \
	  $(PYTHON) scripts/tree_view.py --lib $(@D)/gec_slice_$$corner.lib --table $(@D)/gec_slice_insertion.tsv \
	    --corner $$corner --out $(@D)/gec_slice_tree_$$corner.lib; done
	$(PYTHON) scripts/budget_view.py --lib $(@D)/gec_slice_tree_slow.lib --table $(@D)/gec_slice_insertion.tsv \
	  --corner slow --sdc $(SLICE_SDC) --out $(@D)/gec_slice_budget_slow.lib

# SYNTHESIS
# The partitions are cells of the placed partition's slow timing view.
$(eval $(call content_stamp,$(TOP)/stamps/synth.sha,$(TOP_RTL) $(RTL_HEADERS) tools/synth.tcl $(TOP_SDC) $(PLACED_VIEWS)/gec_slice_slow.lib,$(MAC_COLUMNS) $(DONT_USE) $(SLOW_LIBS) $(TOOL_VERSIONS)))
$(TOP)/stamps/synth.sha: $(PLACED_VIEWS)/gec_slice.lef

$(TOP)/synth/gec_top.v: private SLOW_LIBS += $(TOP)/synth/gec_slice_slow.lib
$(TOP)/synth/gec_top.v: $(TOP)/stamps/synth.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(PLACED_VIEWS)/gec_slice_slow.lib $(@D)/
	$(call synthesize,gec_top,$(@D),$(TOP_RTL),GEC_MAC_COLUMNS=$(MAC_COLUMNS),$(TOP_SDC))
	grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt
	cp $@ $(TOP)/1_synth.v

synth-gec_top: $(TOP)/synth/gec_top.v

# PLACEMENT
# $(call top_placement,folder,view settings) runs floorplan, partitions, taps, power
# grid and pins, then scan, global and detailed placement of the strip.
define top_placement
rm -rf $(1)/flow $(1)/placed
mkdir -p $(1)/flow/results/asap7/gec_top/base $(1)/placed
cp $(TOP)/synth/gec_top.v $(1)/flow/results/asap7/gec_top/base/1_2_yosys.v
cp $(TOP_SDC) $(1)/flow/results/asap7/gec_top/base/1_2_yosys.sdc
$(call layout_flow,$(TOP_CONFIG),$(1)/flow,$(TOP_SDC),$(2) do-1_synth do-floorplan do-place) \
  > $(1)/placed/flow.log 2>&1 || { tail -20 $(1)/placed/flow.log; exit 1; }
$(call flow_log_check,$(1)/flow/logs)
LAYOUT_DB=$(1)/flow/results/asap7/gec_top/base/2_floorplan.odb LAYOUT_DEF=$(1)/placed/floorplan.def \
  $(call router_session,flow/common/write_def.tcl) > $(1)/placed/write_def.log 2>&1
cp $(1)/flow/results/asap7/gec_top/base/3_place.v $(1)/placed/gec_top.v
cp $(addprefix $(1)/flow/reports/asap7/gec_top/base/,scan_chains.txt bumps.tsv 3_place_*.rpt) $(1)/placed/
cp $(1)/flow/results/asap7/gec_top/base/3_place.odb $(1)/placed/gec_top.odb
cp $(1)/flow/results/asap7/gec_top/base/3_place.def $(1)/placed/gec_top.def
cat $(1)/placed/3_place_slack.rpt
endef

# Continuous integration places on the placed partition's views.
$(eval $(call content_stamp,$(TOP)/stamps/place.sha,$(TOP)/synth/gec_top.v $(TOP_SDC) $(PLACED_VIEWS)/gec_slice.lef $(PLACED_VIEWS)/gec_slice_slow.lib $(PLACED_VIEWS)/gec_slice_fast.lib $(TOP_FLOW_FILES),$(DONT_USE) $(TOOL_VERSIONS)))
$(TOP)/stamps/place.sha: $(TOP)/synth/gec_top.v $(PLACED_VIEWS)/gec_slice.lef

$(TOP)/placed/gec_top.def: $(TOP)/stamps/place.sha
	$(call top_placement,$(TOP),$(call view_settings,$(PLACED_VIEWS)))

place-gec_top: $(TOP)/placed/gec_top.def

# BACK END
# The back end places the top again on the routed partition's views, and
# carries that placement to GDS. Every stage is stamped with the database of
# the stage before it.
BACKEND = $(TOP)/backend
BACKEND_RESULTS = $(BACKEND)/flow/results/asap7/gec_top/base
BACKEND_REPORTS = $(BACKEND)/flow/reports/asap7/gec_top/base
BACKEND_LOGS = $(BACKEND)/flow/logs/asap7/gec_top/base
ROUTED_TIMING_VIEWS = $(ROUTED_VIEWS)/gec_slice_budget_slow.lib $(ROUTED_VIEWS)/gec_slice_tree_fast.lib
ROUTED_SETTINGS = $(call view_settings,$(ROUTED_VIEWS)) SLICE_SLOW_LIB=$(abspath $(word 1,$(ROUTED_TIMING_VIEWS))) \
  SLICE_FAST_LIB=$(abspath $(word 2,$(ROUTED_TIMING_VIEWS)))

$(eval $(call content_stamp,$(TOP)/stamps/place_routed.sha,$(TOP)/synth/gec_top.v $(TOP_SDC) $(ROUTED_VIEWS)/gec_slice.lef $(ROUTED_TIMING_VIEWS) $(TOP_FLOW_FILES),$(DONT_USE) $(TOOL_VERSIONS)))
$(TOP)/stamps/place_routed.sha: $(TOP)/synth/gec_top.v $(ROUTED_VIEWS)/gec_slice.lef

# A new placement takes the later stages' databases with it, so their stamps
# go too, even where the placement comes out as before.
$(BACKEND)/placed/gec_top.def: $(TOP)/stamps/place_routed.sha
	rm -f $(addprefix $(TOP)/stamps/,cts.sha grt.sha route.sha eco.sha final.sha)
	$(call top_placement,$(BACKEND),$(ROUTED_SETTINGS))

place-routed-gec_top: $(BACKEND)/placed/gec_top.def

# STAGE REPORTS
# $(call top_stage_report,database,parasitics,folder) times a stage's
# database at both corners, after the tree, in a session of its own.
TOP_STAGE_SESSION = STAGE_SDC=$(TOP_SDC) STAGE_SLOW_LIBS='$(SLOW_LIBS) $(word 1,$(ROUTED_TIMING_VIEWS))' \
  STAGE_FAST_LIBS='$(FAST_LIBS) $(word 2,$(ROUTED_TIMING_VIEWS))' \
  STAGE_RC=$(PLATFORM_FOLDER)/setRC.tcl STAGE_RULES=$(PLATFORM_FOLDER)/rcx_patterns.rules
top_stage_report = $(TOP_STAGE_SESSION) STAGE_DB=$(1) STAGE_PARASITICS=$(2) STAGE_REPORT=$(3)/timing.txt \
  STAGE_DETAIL=$(3)/timing.rpt $(call router_session,flow/common/stage_report.tcl) > $(3)/timing.log 2>&1 \
  || { tail -20 $(3)/timing.log; exit 1; }

# CLOCK TREE
$(eval $(call content_stamp,$(TOP)/stamps/cts.sha,$(BACKEND)/placed/gec_top.def $(TOP_CTS_FILES) $(ROUTED_TIMING_VIEWS),$(HOLD_REPAIR_OPTIONS) $(TOOL_VERSIONS)))
$(TOP)/stamps/cts.sha: $(BACKEND)/placed/gec_top.def

$(BACKEND_RESULTS)/4_cts.odb: $(TOP)/stamps/cts.sha
	rm -rf $(BACKEND)/cts
	mkdir -p $(BACKEND)/cts
	$(call layout_flow,$(TOP_CONFIG),$(BACKEND)/flow,$(TOP_SDC),$(ROUTED_SETTINGS) do-4_1_cts do-4_cts) \
	  > $(BACKEND)/cts/flow.log 2>&1 || { tail -20 $(BACKEND)/cts/flow.log; exit 1; }
	$(call flow_log_check,$(BACKEND)/flow/logs)
	grep -h -E 'Clock balance|CTS-0901|CTS-0912' $(BACKEND_LOGS)/4_1_cts.log > $(BACKEND)/cts/tree.txt
	@$(call top_stage_report,$@,placement,$(BACKEND)/cts)
	cat $(BACKEND)/cts/tree.txt $(BACKEND)/cts/timing.txt

cts-gec_top: $(BACKEND_RESULTS)/4_cts.odb

# GLOBAL ROUTE
# Congestion and slack are judged here, before any detailed route, which does
# not start while the summary shows overflow. A route that never overflowed
# reads as no route to the summary, so its verdict alone is not the gate.
$(eval $(call content_stamp,$(TOP)/stamps/grt.sha,$(BACKEND_RESULTS)/4_cts.odb $(TOP_ROUTE_FILES),$(HOLD_REPAIR_OPTIONS) $(TOOL_VERSIONS)))
$(TOP)/stamps/grt.sha: $(BACKEND_RESULTS)/4_cts.odb

$(BACKEND_RESULTS)/5_1_grt.odb: $(TOP)/stamps/grt.sha
	rm -rf $(BACKEND)/global_route
	mkdir -p $(BACKEND)/global_route
	$(call layout_flow,$(TOP_CONFIG),$(BACKEND)/flow,$(TOP_SDC),$(ROUTED_SETTINGS) do-5_1_grt) \
	  > $(BACKEND)/global_route/flow.log 2>&1 || { tail -20 $(BACKEND)/global_route/flow.log; exit 1; }
	$(call flow_log_check,$(BACKEND)/flow/logs)
	cp $(BACKEND_REPORTS)/congestion*.rpt $(BACKEND)/global_route/ 2>/dev/null || true
	$(call route_summary,grt,$(BACKEND_LOGS)/5_1_grt.log) > $(BACKEND)/global_route/overflow.txt || true
	@$(call top_stage_report,$@,global_routing,$(BACKEND)/global_route)
	cat $(BACKEND)/global_route/overflow.txt $(BACKEND)/global_route/timing.txt

grt-gec_top: $(BACKEND_RESULTS)/5_1_grt.odb

# DETAILED ROUTE AND FILLERS
$(eval $(call content_stamp,$(TOP)/stamps/route.sha,$(BACKEND_RESULTS)/5_1_grt.odb,$(TOOL_VERSIONS)))
$(TOP)/stamps/route.sha: $(BACKEND_RESULTS)/5_1_grt.odb

$(BACKEND_RESULTS)/5_route.odb: $(TOP)/stamps/route.sha
	@if grep -q '^FAIL  overflow' $(BACKEND)/global_route/overflow.txt; then \
	  cat $(BACKEND)/global_route/overflow.txt; echo "No detailed route over overflow."; exit 1; fi
	rm -rf $(BACKEND)/routed
	mkdir -p $(BACKEND)/routed
	$(call layout_flow,$(TOP_CONFIG),$(BACKEND)/flow,$(TOP_SDC),$(ROUTED_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) \
	  > $(BACKEND)/routed/flow.log 2>&1 || { tail -20 $(BACKEND)/routed/flow.log; exit 1; }
	$(call flow_log_check,$(BACKEND)/flow/logs)
	cp $(BACKEND_REPORTS)/5_route_drc.rpt $(BACKEND)/routed/
	$(call route_summary,drt,$(BACKEND_LOGS)/5_2_route.log) > $(BACKEND)/routed/violations.txt
	@$(call top_stage_report,$@,extraction,$(BACKEND)/routed)
	cat $(BACKEND)/routed/violations.txt $(BACKEND)/routed/timing.txt

route-gec_top: $(BACKEND_RESULTS)/5_route.odb

# ECO
# On the routed and extracted database, the partitions' clock pins are
# delayed until each partition's mean clock arrival, from the insertion table
# of its views, is near the strip's. The last repairs follow, with
# incremental routing. With nothing to do the database passes unchanged. It
# is written under the name that the final step reads, in place of the metal
# fill, which the platform does not use.
$(eval $(call content_stamp,$(TOP)/stamps/eco.sha,$(BACKEND_RESULTS)/5_route.odb $(TOP_ECO_FILES) $(ROUTED_VIEWS)/gec_slice_insertion.tsv $(ROUTED_TIMING_VIEWS),$(DONT_USE) $(HOLD_REPAIR_OPTIONS) $(TOOL_VERSIONS)))
$(TOP)/stamps/eco.sha: $(BACKEND_RESULTS)/5_route.odb

$(BACKEND_RESULTS)/6_1_fill.odb: $(TOP)/stamps/eco.sha
	rm -rf $(BACKEND)/eco
	mkdir -p $(BACKEND)/eco
	@$(TOP_STAGE_SESSION) STAGE_DB=$(BACKEND_RESULTS)/5_route.odb ECO_DB=$@ ECO_DRC=$(BACKEND)/eco/drc.rpt \
	  ECO_DONT_USE='$(DONT_USE)' ECO_INSERTION=$(ROUTED_VIEWS)/gec_slice_insertion.tsv \
	  ECO_OFFSETS=$(BACKEND)/eco/clocked_apart.txt \
	  $(call router_session,flow/gec_top/eco.tcl) > $(BACKEND)/eco/eco.log 2>&1 || { tail -20 $(BACKEND)/eco/eco.log; exit 1; }
	cp $(BACKEND_RESULTS)/5_route.sdc $(BACKEND_RESULTS)/6_1_fill.sdc
	grep '^ECO' $(BACKEND)/eco/eco.log | tee $(BACKEND)/eco/eco.txt
	@$(call top_stage_report,$@,extraction,$(BACKEND)/eco)
	cat $(BACKEND)/eco/timing.txt

eco-gec_top: $(BACKEND_RESULTS)/6_1_fill.odb

# FINAL DATABASE, DEF, NETLIST AND PARASITICS
# The final step joins every new cell to the supplies, writes the DEF and the
# netlist without physical cells, and extracts. The kit's extraction rules
# hold one model, so the slow and the fast corner read the same parasitics.
$(eval $(call content_stamp,$(TOP)/stamps/final.sha,$(BACKEND_RESULTS)/6_1_fill.odb $(TOP_FINAL_FILES) flow/common/orfs.mk,$(TOOL_VERSIONS)))
$(TOP)/stamps/final.sha: $(BACKEND_RESULTS)/6_1_fill.odb

# The final database is the target, so that a new placement, which empties
# the flow's folder, redoes this step even where its input came out the same.
$(BACKEND_RESULTS)/6_final.odb: $(TOP)/stamps/final.sha
	rm -rf $(BACKEND)/final
	mkdir -p $(BACKEND)/final
	$(call layout_flow,$(TOP_CONFIG),$(BACKEND)/flow,$(TOP_SDC),$(ROUTED_SETTINGS) do-6_final.sdc do-6_report) \
	  > $(BACKEND)/final/flow.log 2>&1 || { tail -20 $(BACKEND)/final/flow.log; exit 1; }
	$(call flow_log_check,$(BACKEND)/flow/logs)

$(TOP)/6_final.def: $(BACKEND_RESULTS)/6_final.odb
	rm -rf $(TOP)/spef
	mkdir -p $(TOP)/spef
	cp $(BACKEND_RESULTS)/6_final.v $(TOP)/6_final.v
	cp $(BACKEND_RESULTS)/6_final.spef $(TOP)/spef/gec_top_slow.spef
	cp $(BACKEND_RESULTS)/6_final.spef $(TOP)/spef/gec_top_fast.spef
	cp $(BACKEND_RESULTS)/6_final.def $@

final-gec_top: $(TOP)/6_final.def

# GDS
# The eight partitions are merged from their own GDS. The SRAM has no layout,
# so its cell stays empty.
$(TOP)/6_final.gds: $(TOP)/6_final.def
	$(call layout_flow,$(TOP_CONFIG),$(BACKEND)/flow,$(TOP_SDC),$(ROUTED_SETTINGS) do-gds) \
	  > $(BACKEND)/final/gds.log 2>&1 || { tail -20 $(BACKEND)/final/gds.log; exit 1; }
	cp $(BACKEND_RESULTS)/6_final.gds $@

gds-gec_top: $(TOP)/6_final.gds

# FLAT TIMING
# Both levels' final netlists and parasitics, each partition copy with its
# own, in func and shift at both corners, one session each. The report lists
# every partition port's slack against its budget in all eight sites. The
# grade's run is flat-gec_top, and flat-gec_top_1000 times the same layout at
# 1.0 GHz.
FLAT_GRADE ?= 1200
FLAT = $(TOP)/flat$(if $(filter 1000,$(FLAT_GRADE)),_1000)
FLAT_INPUTS = $(TOP)/6_final.v $(TOP)/spef/gec_top_slow.spef $(TOP)/spef/gec_top_fast.spef \
  $(ROUTED_VIEWS)/gec_slice.v $(ROUTED_VIEWS)/gec_slice.spef
FLAT_SESSION = FLAT_TOP_NETLIST=$(TOP)/6_final.v FLAT_SLICE_NETLIST=$(ROUTED_VIEWS)/gec_slice.v \
  FLAT_SLICE_SPEF=$(ROUTED_VIEWS)/gec_slice.spef FLAT_TOP_SDC=$(TOP_SDC) FLAT_SLICE_SDC=$(SLICE_SDC)

flat-gec_top: $(TOP)/6_final.def
	rm -rf $(FLAT)
	mkdir -p $(FLAT)
	@for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%%:*}; corner=$${run#*:}; \
	  if [ $$corner = slow ]; then libs='$(SLOW_LIBS)'; else libs='$(FAST_LIBS)'; fi; \
	  echo "Flat timing, $$mode at $$corner"; \
	  GRADE=$(FLAT_GRADE) $(FLAT_SESSION) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    FLAT_TOP_SPEF=$(TOP)/spef/gec_top_$$corner.spef FLAT_OUT=$(FLAT)/$${mode}_$$corner \
	    $(call router_session,flow/gec_top/flat_timing.tcl) > $(FLAT)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(FLAT)/$${mode}_$$corner.log; echo "FAIL  flat timing of $$mode at $$corner did not finish"; exit 1; }; \
	done
	tclsh flow/gec_top/flat_report.tcl $(FLAT) func_slow func_fast shift_slow shift_fast

.PHONY: flat-gec_top_1000
flat-gec_top_1000:
	$(MAKE) --no-print-directory flat-gec_top FLAT_GRADE=1000

# SIGN-OFF FEED POINTS
# The power run feeds each rail at the bumps that the floorplan lays out, each
# over the length of a 16 um pad on its strap.
BUMP_PAD = 16.0

bumps-gec_top: $(BACKEND)/placed/gec_top.def
	tclsh flow/gec_top/bump_sources.tcl $(BACKEND)/placed/bumps.tsv $(BUMP_PAD) signoff/gec_top.bumps.toml

# SIGN-OFF LIST OF REGISTERS CLOCKED APART
# The output registers on the leaves that the ECO stage delays, written to
# the committed copy.
offsets-gec_top: $(BACKEND_RESULTS)/6_1_fill.odb
	$(PYTHON) scripts/offset_config.py $(BACKEND)/eco/clocked_apart.txt signoff/gec_top.offsets.toml

# EARLY SIGN-OFF
# The placed partition's views stand in for the routed ones.
early-gec_top: $(TOP)/placed/gec_top.def $(SIGNOFF_VIEWS)
	$(SIGNOFF) run signoff/gec_top_1200.toml --early $< -D slice_views=$(PLACED_VIEWS)

# PARTITION PORT PATHS
# Wire length and top-side delay of every port path of the far row's outer
# and the near row's inner partitions, one corner per session.
PATHS_SESSION = PATHS_LEFS='$(CELL_LEFS) $(PLACED_VIEWS)/gec_slice.lef' PATHS_DB=$(TOP)/placed/gec_top.odb \
  PATHS_SDC=$(TOP_SDC) PATHS_RC=$(PLATFORM_FOLDER)/setRC.tcl

paths-gec_top: $(TOP)/placed/gec_top.def
	$(PATHS_SESSION) PATHS_CORNER=slow PATHS_OUT=$(TOP)/placed/partition_paths_slow \
	  PATHS_LIBS='$(SLOW_LIBS) $(PLACED_VIEWS)/gec_slice_slow.lib' \
	  $(call router_session,flow/gec_top/partition_paths.tcl) > $(TOP)/placed/partition_paths_slow.log 2>&1
	$(PATHS_SESSION) PATHS_CORNER=fast PATHS_OUT=$(TOP)/placed/partition_paths_fast \
	  PATHS_LIBS='$(FAST_LIBS) $(PLACED_VIEWS)/gec_slice_fast.lib' \
	  $(call router_session,flow/gec_top/partition_paths.tcl) > $(TOP)/placed/partition_paths_fast.log 2>&1
	cat $(TOP)/placed/partition_paths_slow.txt $(TOP)/placed/partition_paths_fast.txt

# FLOORPLAN AND SCAN RULES
check-gec_top: $(TOP)/placed/gec_top.def
	@$(PYTHON) flow/common/check_top.py --config $(TOP_CONFIG) \
	  --floorplan $(TOP)/placed/floorplan.def --placed $< --chain-report $(TOP)/placed/scan_chains.txt \
	  --lefs $(CELL_LEFS) $(PLACED_VIEWS)/gec_slice.lef --partition gec_slice --instance u_slice --columns 4 \
	  --aspect 2 --channel 12 --top-layer M7 --supply-layers M8 M9 \
	  --chains core_clk:32-38 hclk:39 --sync-pattern '*u_*sync*.meta*' --slvt 0.35 \
	  --spare-distance $(SPARE_DISTANCE_gec_top) --spare-share $(SPARE_SHARE)

# LAYOUT PICTURES
image-gec_top: $(TOP)/placed/gec_top.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(CELL_LEFS) $(PLACED_VIEWS)/gec_slice.lef' IMAGE_DEF=$< \
	  IMAGE_PNG=$(TOP)/placed/gec_top.png \
	  $(OPENROAD) -exit -no_init flow/gec_top/image.tcl > $(TOP)/placed/image.log 2>&1
	@echo $(TOP)/placed/gec_top.png

picture-gec_top: $(TOP)/6_final.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(CELL_LEFS) $(ROUTED_VIEWS)/gec_slice.lef' IMAGE_DEF=$< \
	  IMAGE_PNG=$(TOP)/gec_top_routed.png \
	  $(OPENROAD) -exit -no_init flow/gec_top/image.tcl > $(BACKEND)/final/image.log 2>&1
	@echo $(TOP)/gec_top_routed.png

# PROJECT TEST
# The top is placed on every landing; its early sign-off waits for the
# partition's typical view.
TOP_TESTS = place-gec_top check-gec_top
