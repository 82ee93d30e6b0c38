SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL = test

include flow/common/asap7.mk
include tools/tools.mk

THREADS ?= 8
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
MAC_COLUMNS ?= 4

RTL_INCLUDES = rtl
RTL_HEADERS = rtl/gec_config.vh

# CONTENT STAMPS
# A stamp holds the settings and the hashes of a stage's inputs, and is only
# rewritten when they change, so a stage is redone on new content and never
# on a new date alone.
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# PARTITION
SLICE = build/gec_slice
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
SLICE_RTL := $(call design_files,designs/gec_slice.json)
SLICE_SDC ?= constraints/gec_slice.sdc
SLICE_CONFIG = flow/gec_slice/config.mk
SLICE_RESULTS = $(SLICE)/flow/results/asap7/gec_slice/base
SLICE_REPORTS = $(SLICE)/flow/reports/asap7/gec_slice/base
SLICE_LOGS = $(SLICE)/flow/logs/asap7/gec_slice/base
SLICE_CTS_FILES = $(wildcard flow/gec_slice/cts*) flow/common/hold_trim.tcl flow/common/clock_trunk.tcl flow/common/spare_flops.tcl \
                  flow/common/spare_flops_off.tcl
SLICE_ROUTE_FILES = $(wildcard flow/gec_slice/route.mk flow/gec_slice/grt_*) flow/common/hold_trim.tcl
SLICE_ECO_FILES = flow/gec_slice/eco.tcl
SLICE_FLOW_FILES = $(filter-out $(SLICE_CTS_FILES) $(SLICE_ROUTE_FILES) $(SLICE_ECO_FILES),$(wildcard flow/gec_slice/*)) \
                   flow/common/orfs.mk flow/common/scan.tcl flow/common/place_outputs.tcl flow/common/write_def.tcl \
                   flow/common/spares.tcl \
                   tools/place_report.tcl tools/tools.mk

.PHONY: synth-gec_slice place-gec_slice equivalence-gec_slice early-gec_slice check-gec_slice \
        image-gec_slice counts-gec_slice bench-gec_slice test-gec_slice abstract-gec_slice \
        cts-gec_slice grt-gec_slice route-gec_slice eco-gec_slice final-gec_slice gds-gec_slice \
        routed-image-gec_slice

# SYNTHESIS
$(eval $(call content_stamp,$(SLICE)/stamps/synth.sha,$(SLICE_RTL) $(RTL_HEADERS) tools/synth.tcl $(SLICE_SDC),$(MAC_COLUMNS) $(DONT_USE) $(SLOW_LIBS) $(TOOL_VERSIONS)))

$(SLICE)/synth/gec_slice.v: $(SLICE)/stamps/synth.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synthesize,gec_slice,$(@D),$(SLICE_RTL),GEC_MAC_COLUMNS=$(MAC_COLUMNS),$(SLICE_SDC))
	grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt

# The sign-off configuration reads the netlist under the flow's name.
$(SLICE)/1_synth.v: $(SLICE)/synth/gec_slice.v
	cp $< $@

synth-gec_slice: $(SLICE)/1_synth.v

# CELL COUNTS
# Both sizes of the MAC array are built, for the cell budget.
counts-gec_slice: $(SLICE)/synth/gec_slice.v
	rm -rf $(SLICE)/synth_mac3
	mkdir -p $(SLICE)/synth_mac3
	$(call synthesize,gec_slice,$(SLICE)/synth_mac3,$(SLICE_RTL),GEC_MAC_COLUMNS=3,$(SLICE_SDC))
	@for columns in $(MAC_COLUMNS):synth 3:synth_mac3; do \
	  printf 'MAC_COLUMNS %s: ' $${columns%%:*}; \
	  grep -E '^(cells|registers|area)' $(SLICE)/$${columns#*:}/results.txt | tr '\n' ' '; echo; \
	done

# PLACEMENT
# The flow starts from the synthesized netlist and runs floorplan, macro
# placement, taps, power grid, global placement, repair and detailed
# placement, keeping a database for each step.
$(eval $(call content_stamp,$(SLICE)/stamps/place.sha,$(SLICE)/synth/gec_slice.v $(SLICE_SDC) $(SLICE_FLOW_FILES),$(DONT_USE) $(TOOL_VERSIONS)))
$(SLICE)/stamps/place.sha: $(SLICE)/synth/gec_slice.v

# A new placement takes the later stages' databases with it, so their stamps
# go too, even where the placement comes out as before.
$(SLICE)/placed/gec_slice.def: $(SLICE)/stamps/place.sha
	rm -f $(addprefix $(SLICE)/stamps/,cts.sha grt.sha route.sha eco.sha final.sha)
	rm -rf $(SLICE)/flow $(@D)
	mkdir -p $(SLICE_RESULTS) $(@D)
	cp $(SLICE)/synth/gec_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call layout_flow,$(SLICE_CONFIG),$(SLICE)/flow,$(SLICE_SDC),do-1_synth do-floorplan do-place) \
	  > $(SLICE)/flow.log 2>&1 || { tail -20 $(SLICE)/flow.log; exit 1; }
	$(call flow_log_check,$(SLICE)/flow/logs)
	@LAYOUT_DB=$(SLICE_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(@D)/floorplan.def \
	  $(call router_session,flow/common/write_def.tcl) > $(@D)/write_def.log 2>&1
	cp $(SLICE_RESULTS)/3_place.v $(@D)/gec_slice.v
	cp $(SLICE_REPORTS)/pins.tsv $(SLICE_REPORTS)/scan_chains.txt $(SLICE_REPORTS)/3_place_*.rpt $(@D)/
	cp $(SLICE_RESULTS)/3_place.def $@
	cat $(@D)/3_place_slack.rpt

place-gec_slice: $(SLICE)/placed/gec_slice.def

# STAGE REPORTS
# $(call stage_report,database,parasitics,folder) times a stage's database at
# both corners, after the tree, in a session of its own.
STAGE_SESSION = STAGE_SDC=$(SLICE_SDC) STAGE_SLOW_LIBS='$(SLOW_LIBS)' STAGE_FAST_LIBS='$(FAST_LIBS)' \
  STAGE_RC=$(PLATFORM_FOLDER)/setRC.tcl STAGE_RULES=$(PLATFORM_FOLDER)/rcx_patterns.rules
stage_report = $(STAGE_SESSION) STAGE_DB=$(1) STAGE_PARASITICS=$(2) STAGE_REPORT=$(3)/timing.txt \
  STAGE_DETAIL=$(3)/timing.rpt $(call router_session,flow/common/stage_report.tcl) > $(3)/timing.log 2>&1 \
  || { tail -20 $(3)/timing.log; exit 1; }

# CLOCK TREE
# The tree, the SRAM clocks and the timing repair at both corners. Every later
# stage is stamped with the database of the stage before it.
$(eval $(call content_stamp,$(SLICE)/stamps/cts.sha,$(SLICE)/placed/gec_slice.def $(SLICE_CTS_FILES),$(HOLD_REPAIR_OPTIONS) $(TOOL_VERSIONS)))
$(SLICE)/stamps/cts.sha: $(SLICE)/placed/gec_slice.def

$(SLICE_RESULTS)/4_cts.odb: $(SLICE)/stamps/cts.sha
	rm -rf $(SLICE)/cts
	mkdir -p $(SLICE)/cts
	$(call layout_flow,$(SLICE_CONFIG),$(SLICE)/flow,$(SLICE_SDC),do-4_1_cts do-4_cts) \
	  > $(SLICE)/cts/flow.log 2>&1 || { tail -20 $(SLICE)/cts/flow.log; exit 1; }
	$(call flow_log_check,$(SLICE)/flow/logs)
	@$(call stage_report,$@,placement,$(SLICE)/cts)
	cat $(SLICE)/cts/timing.txt

cts-gec_slice: $(SLICE_RESULTS)/4_cts.odb

# GLOBAL ROUTE
# Routing experiments are judged here, by overflow and slack, before any
# detailed route. The stage fails on overflow, so that the detailed router
# only starts from a clean global route.
$(eval $(call content_stamp,$(SLICE)/stamps/grt.sha,$(SLICE_RESULTS)/4_cts.odb $(SLICE_ROUTE_FILES),$(HOLD_REPAIR_OPTIONS) $(TOOL_VERSIONS)))
$(SLICE)/stamps/grt.sha: $(SLICE_RESULTS)/4_cts.odb

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE)/stamps/grt.sha
	rm -rf $(SLICE)/global_route
	mkdir -p $(SLICE)/global_route
	$(call layout_flow,$(SLICE_CONFIG),$(SLICE)/flow,$(SLICE_SDC),do-5_1_grt) \
	  > $(SLICE)/global_route/flow.log 2>&1 || { tail -20 $(SLICE)/global_route/flow.log; exit 1; }
	$(call flow_log_check,$(SLICE)/flow/logs)
	$(call route_summary,grt,$(SLICE_LOGS)/5_1_grt.log) > $(SLICE)/global_route/summary.txt \
	  || { cat $(SLICE)/global_route/summary.txt; exit 1; }
	@$(call stage_report,$@,global_routing,$(SLICE)/global_route)
	cat $(SLICE)/global_route/summary.txt $(SLICE)/global_route/timing.txt

grt-gec_slice: $(SLICE_RESULTS)/5_1_grt.odb

# DETAILED ROUTE AND FILLERS
$(eval $(call content_stamp,$(SLICE)/stamps/route.sha,$(SLICE_RESULTS)/5_1_grt.odb,$(TOOL_VERSIONS)))
$(SLICE)/stamps/route.sha: $(SLICE_RESULTS)/5_1_grt.odb

$(SLICE_RESULTS)/5_route.odb: $(SLICE)/stamps/route.sha
	rm -rf $(SLICE)/routed
	mkdir -p $(SLICE)/routed
	$(call layout_flow,$(SLICE_CONFIG),$(SLICE)/flow,$(SLICE_SDC),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) \
	  > $(SLICE)/routed/flow.log 2>&1 || { tail -20 $(SLICE)/routed/flow.log; exit 1; }
	$(call flow_log_check,$(SLICE)/flow/logs)
	cp $(SLICE_REPORTS)/5_route_drc.rpt $(SLICE)/routed/
	$(call route_summary,drt,$(SLICE_LOGS)/5_2_route.log) > $(SLICE)/routed/summary.txt
	@$(call stage_report,$@,extraction,$(SLICE)/routed)
	cat $(SLICE)/routed/summary.txt $(SLICE)/routed/timing.txt

route-gec_slice: $(SLICE_RESULTS)/5_route.odb

# ECO
# The last repairs on the routed database, with incremental routing. With
# nothing left to repair the database passes unchanged. It is written under
# the name that the final step reads, in place of the metal fill, which the
# platform does not use.
$(eval $(call content_stamp,$(SLICE)/stamps/eco.sha,$(SLICE_RESULTS)/5_route.odb $(SLICE_ECO_FILES) flow/common/stage_load.tcl flow/common/eco_route.tcl flow/common/hold_trim.tcl,$(DONT_USE) $(HOLD_REPAIR_OPTIONS) $(TOOL_VERSIONS)))
$(SLICE)/stamps/eco.sha: $(SLICE_RESULTS)/5_route.odb

$(SLICE_RESULTS)/6_1_fill.odb: $(SLICE)/stamps/eco.sha
	rm -rf $(SLICE)/eco
	mkdir -p $(SLICE)/eco
	@$(STAGE_SESSION) STAGE_DB=$(SLICE_RESULTS)/5_route.odb ECO_DB=$@ ECO_DRC=$(SLICE)/eco/drc.rpt \
	  ECO_DONT_USE='$(DONT_USE)' \
	  $(call router_session,$(SLICE_ECO_FILES)) > $(SLICE)/eco/eco.log 2>&1 || { tail -20 $(SLICE)/eco/eco.log; exit 1; }
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_RESULTS)/6_1_fill.sdc
	grep '^ECO' $(SLICE)/eco/eco.log > $(SLICE)/eco/summary.txt
	if ! grep -q 'nothing to repair' $(SLICE)/eco/summary.txt; then \
	  $(call route_summary,drt,$(SLICE)/eco/eco.log) >> $(SLICE)/eco/summary.txt; fi
	@$(call stage_report,$@,extraction,$(SLICE)/eco)
	cat $(SLICE)/eco/summary.txt $(SLICE)/eco/timing.txt

eco-gec_slice: $(SLICE_RESULTS)/6_1_fill.odb

# FINAL DATABASE, DEF AND NETLIST
# The final step joins every new cell to the supplies, writes the DEF and the
# netlist without physical cells, and extracts.
$(eval $(call content_stamp,$(SLICE)/stamps/final.sha,$(SLICE_RESULTS)/6_1_fill.odb flow/common/orfs.mk,$(TOOL_VERSIONS)))
$(SLICE)/stamps/final.sha: $(SLICE_RESULTS)/6_1_fill.odb

# The final database is the target, so that a new placement, which empties
# the flow's folder, redoes this step even where its input came out the same.
$(SLICE_RESULTS)/6_final.odb: $(SLICE)/stamps/final.sha
	rm -rf $(SLICE)/final
	mkdir -p $(SLICE)/final
	$(call layout_flow,$(SLICE_CONFIG),$(SLICE)/flow,$(SLICE_SDC),do-6_final.sdc do-6_report) \
	  > $(SLICE)/final/flow.log 2>&1 || { tail -20 $(SLICE)/final/flow.log; exit 1; }
	$(call flow_log_check,$(SLICE)/flow/logs)

$(SLICE)/6_final.def: $(SLICE_RESULTS)/6_final.odb
	cp $(SLICE_RESULTS)/6_final.v $(SLICE)/6_final.v
	cp $(SLICE_RESULTS)/6_final.def $@

final-gec_slice: $(SLICE)/6_final.def

# GDS
# The SRAM has no layout, so its cell stays empty in the merged GDS.
$(SLICE)/6_final.gds: $(SLICE)/6_final.def
	$(call layout_flow,$(SLICE_CONFIG),$(SLICE)/flow,$(SLICE_SDC),do-gds) \
	  > $(SLICE)/final/gds.log 2>&1 || { tail -20 $(SLICE)/final/gds.log; exit 1; }
	cp $(SLICE_RESULTS)/6_final.gds $@

gds-gec_slice: $(SLICE)/6_final.gds

# EQUIVALENCE
# The synthesized and the placed netlist are each proved against the RTL.
equivalence-gec_slice: $(SLICE)/placed/gec_slice.def
	$(call equivalence,$(SLICE)/equivalence_synth,gec_slice,$(SLICE)/synth/gec_slice.v,$(SLICE)/synth/stages,$(SLICE_RTL),GEC_MAC_COLUMNS=$(MAC_COLUMNS),core_clk)
	tail -1 $(SLICE)/equivalence_synth.log
	$(call equivalence,$(SLICE)/equivalence_placed,gec_slice,$(SLICE)/placed/gec_slice.v,$(SLICE)/synth/stages,$(SLICE_RTL),GEC_MAC_COLUMNS=$(MAC_COLUMNS),core_clk)
	tail -1 $(SLICE)/equivalence_placed.log

# SIGN-OFF VIEWS
# Sign-off adds the specification's 2 mW to each SRAM, so its power run reads
# a copy of the SRAM view without the internal power that the view states.
SIGNOFF_VIEWS = build/sram/$(SRAM_NAME)_no_power.lib

build/sram/$(SRAM_NAME)_no_power.lib: $(LIB_FOLDER)/$(SRAM_NAME).lib scripts/sram_power_view.tcl
	tclsh scripts/sram_power_view.tcl $< $@

# EARLY SIGN-OFF
early-gec_slice: $(SLICE)/placed/gec_slice.def $(SIGNOFF_VIEWS)
	$(SIGNOFF) run signoff/gec_slice_1200.toml --early $<

# The bench, its coverage and its mutants, at each level, as continuous
# integration runs them.
SIGNOFF_CORES ?= 8

bench-gec_slice: $(SIGNOFF_VIEWS)
	$(SIGNOFF) run signoff/gec_slice_1200.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/gec_slice_1200.bench

bench-gec_top: $(SIGNOFF_VIEWS)
	$(SIGNOFF) run signoff/gec_top_1200.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/gec_top_1200.bench

# ABSTRACT
# Layout and timing views of the routed partition, for the top. Each corner's
# timing view is written in a session of its own, because with several corners
# loaded every view takes the slow corner's clock to output. A quick run of the
# top may take views of the placed partition instead (SLICE_ABSTRACT_FROM =
# placed), whose clocks are ideal.
SLICE_ABSTRACT_FROM ?= routed
FAST_LIBS = $(subst _SS_,_FF_,$(filter-out %$(SRAM_NAME).lib,$(SLOW_LIBS))) $(LIB_FOLDER)/$(SRAM_NAME).lib
TYPICAL_LIBS = $(subst _SS_,_TT_,$(filter-out %$(SRAM_NAME).lib,$(SLOW_LIBS))) $(LIB_FOLDER)/$(SRAM_NAME).lib
ABSTRACT_SESSION = ABSTRACT_SDC=$(SLICE_SDC) SDC_MODE=view ABSTRACT_RC=$(PLATFORM_FOLDER)/setRC.tcl RESERVED_LAYER=M6
ifeq ($(SLICE_ABSTRACT_FROM),placed)
ABSTRACT_INPUT = $(SLICE)/placed/gec_slice.def
ABSTRACT_SESSION += LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb
else
ABSTRACT_INPUT = $(SLICE)/6_final.def
ABSTRACT_SESSION += LAYOUT_DB=$(SLICE_RESULTS)/6_final.odb ABSTRACT_RULES=$(PLATFORM_FOLDER)/rcx_patterns.rules \
  ABSTRACT_CLOSED_LAYERS='M1 M2 M3 M4' ABSTRACT_PIN_LAYER=M5
endif

$(eval $(call content_stamp,$(SLICE)/stamps/abstract.sha,$(ABSTRACT_INPUT) flow/common/write_abstract.tcl $(SLICE_SDC),$(SLICE_ABSTRACT_FROM) $(TOOL_VERSIONS)))
$(SLICE)/stamps/abstract.sha: $(ABSTRACT_INPUT)

$(SLICE)/abstract/gec_slice.lef: $(SLICE)/stamps/abstract.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	@$(ABSTRACT_SESSION) ABSTRACT_LIBS='$(SLOW_LIBS)' ABSTRACT_LEF=$@ \
	  $(call router_session,flow/common/write_abstract.tcl) > $(@D)/lef.log 2>&1
	@$(ABSTRACT_SESSION) ABSTRACT_LIBS='$(SLOW_LIBS)' ABSTRACT_LIB=$(@D)/gec_slice_slow.lib ABSTRACT_NAME=gec_slice_slow \
	  $(call router_session,flow/common/write_abstract.tcl) > $(@D)/slow.log 2>&1
	@$(ABSTRACT_SESSION) ABSTRACT_LIBS='$(FAST_LIBS)' ABSTRACT_LIB=$(@D)/gec_slice_fast.lib ABSTRACT_NAME=gec_slice_fast \
	  $(call router_session,flow/common/write_abstract.tcl) > $(@D)/fast.log 2>&1
	@$(ABSTRACT_SESSION) ABSTRACT_LIBS='$(TYPICAL_LIBS)' ABSTRACT_LIB=$(@D)/gec_slice_typical.lib ABSTRACT_NAME=gec_slice_typical \
	  $(call router_session,flow/common/write_abstract.tcl) > $(@D)/typical.log 2>&1
	@ls $(@D)

abstract-gec_slice: $(SLICE)/abstract/gec_slice.lef

# FLOORPLAN AND SCAN RULES
check-gec_slice: $(SLICE)/placed/gec_slice.def
	@$(PYTHON) flow/common/check_layout.py --config $(SLICE_CONFIG) \
	  --floorplan $(SLICE)/placed/floorplan.def --placed $< --lefs $(CELL_LEFS) \
	  --utilization 0.53 --channel 20 --chains 4 --top-layer M6 --reserve M6:0.333 --slvt 0.35 \
	  --spare-distance $(SPARE_DISTANCE_gec_slice) --spare-share $(SPARE_SHARE)

# LAYOUT PICTURE
image-gec_slice: $(SLICE)/placed/gec_slice.def
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(CELL_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$(SLICE)/placed/gec_slice.png \
	  $(OPENROAD) -exit -no_init flow/common/save_image.tcl > $(SLICE)/placed/image.log 2>&1
	@echo $(SLICE)/placed/gec_slice.png

# ROUTED PICTURE
routed-image-gec_slice: $(SLICE)/6_final.def
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(CELL_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$(SLICE)/gec_slice_routed.png IMAGE_WIRES=1 \
	  $(OPENROAD) -exit -no_init flow/common/save_image.tcl > $(SLICE)/final/image.log 2>&1
	@echo $(SLICE)/gec_slice_routed.png

test-gec_slice: place-gec_slice equivalence-gec_slice early-gec_slice check-gec_slice

-include flow/gec_top/top.mk

# FOUR-STATE SIMULATION
# Every bench run, the second bench's too, in the four-state simulator, and
# the same runs on a build with three MAC columns, which sign-off cannot make
# because its bench may not override the design's size.
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/gec_top.json"))["bench"]["plusargs"]))') \
  $(shell $(PYTHON) -c 'import tomllib; print(" ".join(run for bench in tomllib.load(open("signoff/gec_top.common.toml", "rb"))["extra_bench"] for run in bench["plusargs"]))')

.PHONY: sim-gec_top sim-mac3
sim-gec_top:
	$(call simulate,build/sim/mac4,,1,$(BENCH_RUNS))

sim-mac3:
	$(call simulate,build/sim/mac3,GEC_MAC_COLUMNS=3,1,$(BENCH_RUNS))

# LAYOUT PICTURES
# Small copies of the routed pictures of both levels, and the final layouts
# with their spare cells marked, for the README, the specification and the
# run records.
.PHONY: picture spare-picture-gec_slice spare-picture-gec_top
picture: routed-image-gec_slice picture-gec_top spare-picture-gec_slice spare-picture-gec_top
	convert $(SLICE)/gec_slice_routed.png -resize 600x -colors 64 doc/images/gec_slice_routed.png
	convert $(TOP)/gec_top_routed.png -resize 1000x -colors 64 doc/images/gec_top_routed.png

spare-picture-gec_slice: $(SLICE)/6_final.def
	$(PYTHON) flow/common/spare_picture.py --def $< --lefs $(CELL_LEFS) --scale 6 --out $(SLICE)/gec_slice_spares.svg
	convert $(SLICE)/gec_slice_spares.svg -colors 16 doc/images/gec_slice_spares.png

spare-picture-gec_top: $(TOP)/6_final.def
	$(PYTHON) flow/common/spare_picture.py --def $< --lefs $(CELL_LEFS) $(ROUTED_VIEWS)/gec_slice.lef --scale 2.5 \
	  --mark 3 --out $(TOP)/gec_top_spares.svg
	convert $(TOP)/gec_top_spares.svg -colors 16 doc/images/gec_top_spares.png

# REFERENCE MODEL
.PHONY: model-test cases-check
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/

cases-check:
	$(PYTHON) model/gen_cases.py --check

# OWN NETLIST CHECKS
-include $(wildcard flow/checks/*.mk)

# HAND-OFF VIEWS
-include $(wildcard flow/handoff/*.mk)

# SIGN-OFF
# The command runs on each level in turn, the partition first because the top
# reads its report. Only SIGNOFF PASS passes here. SIGNOFF_RECORD = --record
# adds the figures of a passing run to runs/signoff.csv.
SIGNOFF_RECORD ?=
SLICE_COPIES = 8
signoff_verdict = tail -1 $(1) | grep -q '^SIGNOFF PASS ' || { tail -30 $(1); exit 1; }

# REBUILT FILES
# The feed points, the output registers clocked apart and the test cases are
# committed generated files. The build writes them anew here, and sign-off
# compares the two. They are defined ahead
# of the rule that needs them, because make reads a prerequisite list at once.
REBUILT = $(TOP)/bumps/gec_top.bumps.toml $(TOP)/offsets/gec_top.offsets.toml build/cases/encode.hex

$(TOP)/bumps/gec_top.bumps.toml: $(BACKEND)/placed/gec_top.def flow/gec_top/bump_sources.tcl
	mkdir -p $(@D)
	tclsh flow/gec_top/bump_sources.tcl $(BACKEND)/placed/bumps.tsv $(BUMP_PAD) $@

$(TOP)/offsets/gec_top.offsets.toml: $(BACKEND_RESULTS)/6_1_fill.odb scripts/offset_config.py
	mkdir -p $(@D)
	$(PYTHON) scripts/offset_config.py $(BACKEND)/eco/clocked_apart.txt $@

build/cases/encode.hex: model/gen_cases.py model/gec_model.py
	$(PYTHON) model/gen_cases.py --cases $(@D)

# Each level is signed off at both grades on the same layout: the 1.2 GHz
# configurations carry the grade's name, the 1.0 GHz ones the level's.
.PHONY: signoff signoff-gec_slice signoff-gec_slice_1200 signoff-gec_top signoff-gec_top_1200 \
        power-sum-gec_top power-sum-gec_top_1200
signoff-gec_slice signoff-gec_slice_1200: $(SLICE)/1_synth.v $(SLICE)/6_final.gds $(SIGNOFF_VIEWS)
signoff-gec_top signoff-gec_top_1200: $(TOP)/synth/gec_top.v $(TOP)/6_final.gds $(SIGNOFF_VIEWS) $(REBUILT)

signoff-gec_slice signoff-gec_slice_1200 signoff-gec_top signoff-gec_top_1200:
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/$(@:signoff-%=%).toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) > build/signoff/$(@:signoff-%=%).log 2>&1 || true
	@$(call signoff_verdict,build/signoff/$(@:signoff-%=%).log)

# The top counts each partition with its own run's power at the same grade,
# which must not fall below the partition's sign-off figure.
power-sum-gec_top power-sum-gec_top_1200: power-sum-%:
	$(PYTHON) scripts/power_sum.py --top build/signoff/$*/report.json \
	  --partition build/signoff/$(subst gec_top,gec_slice,$*)/report.json --copies $(SLICE_COPIES)

# Every level from a clean checkout to GDS, then sign-off and the project's
# own checks of the routed design, one line each.
SIGNOFF_TARGETS = gds-gec_slice gds-gec_top signoff-gec_slice_1200 signoff-gec_top_1200 power-sum-gec_top_1200 \
  signoff-gec_slice signoff-gec_top power-sum-gec_top \
  check-gec_slice check-gec_top equivalence-gec_slice equivalence-gec_top flat-gec_top flat-gec_top_1000 \
  scan-gec_slice scan-gec_top xcheck-gec_slice xcheck-gec_top hold-buffers-gec_slice hold-buffers-gec_top \
  clock-figures-gec_top spares-gec_slice spares-gec_top sram-clock-gec_slice port-offsets-gec_slice \
  partition-pins-gec_slice top-pins-gec_top slvt-gec_slice slvt-gec_top spare-leaves-gec_slice spare-leaves-gec_top \
  fold-equivalence

signoff:
	scripts/run_tests.sh $(SIGNOFF_TARGETS)

# PROJECT TEST
# The test command of the README and of continuous integration.
# The top is placed there from the placed partition's views, so that the test
# does not route the partition.
TESTS = model-test cases-check bench-gec_slice bench-gec_top sim-gec_top sim-mac3 place-gec_slice \
        check-gec_slice equivalence-gec_slice early-gec_slice $(TOP_TESTS) early-gec_top

.PHONY: test
test:
	SLICE_ABSTRACT_FROM=placed scripts/run_tests.sh $(TESTS)
