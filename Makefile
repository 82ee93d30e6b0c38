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
SLICE_FLOW_FILES = $(wildcard flow/gec_slice/*) flow/common/orfs.mk flow/common/scan.tcl \
                   flow/common/place_outputs.tcl flow/common/write_def.tcl tools/place_report.tcl tools/tools.mk

.PHONY: synth-gec_slice place-gec_slice equivalence-gec_slice early-gec_slice check-gec_slice \
        image-gec_slice counts-gec_slice bench-gec_slice test-gec_slice abstract-gec_slice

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

$(SLICE)/placed/gec_slice.def: $(SLICE)/stamps/place.sha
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
	$(SIGNOFF) run signoff/gec_slice.toml --early $<

bench-gec_slice: $(SIGNOFF_VIEWS)
	$(SIGNOFF) run signoff/gec_slice.toml --only lock,design,bench

bench-gec_top: $(SIGNOFF_VIEWS)
	$(SIGNOFF) run signoff/gec_top.toml --only lock,design,bench

# ABSTRACT
# Layout and timing views of the placed partition, for the top until the
# routed views replace them. Each corner's timing view is written in a session
# of its own.
FAST_LIBS = $(subst _SS_,_FF_,$(filter-out %$(SRAM_NAME).lib,$(SLOW_LIBS))) $(LIB_FOLDER)/$(SRAM_NAME).lib
TYPICAL_LIBS = $(subst _SS_,_TT_,$(filter-out %$(SRAM_NAME).lib,$(SLOW_LIBS))) $(LIB_FOLDER)/$(SRAM_NAME).lib
ABSTRACT_SESSION = LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb ABSTRACT_SDC=$(SLICE_SDC) SDC_MODE=view \
  ABSTRACT_RC=$(PLATFORM_FOLDER)/setRC.tcl RESERVED_LAYER=M6

$(SLICE)/abstract/gec_slice.lef: $(SLICE)/placed/gec_slice.def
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
	  --utilization 0.53 --channel 20 --chains 4 --top-layer M6 --reserve M6:0.333 --slvt 0.35

# LAYOUT PICTURE
image-gec_slice: $(SLICE)/placed/gec_slice.def
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(CELL_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$(SLICE)/placed/gec_slice.png \
	  $(OPENROAD) -exit -no_init flow/common/save_image.tcl > $(SLICE)/placed/image.log 2>&1
	@echo $(SLICE)/placed/gec_slice.png

test-gec_slice: place-gec_slice equivalence-gec_slice early-gec_slice check-gec_slice

-include flow/gec_top/top.mk

# FOUR-STATE SIMULATION
# Every bench run in the four-state simulator, and the same runs on a build
# with three MAC columns, which sign-off cannot make because its bench may
# not override the design's size.
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/gec_top.json"))["bench"]["plusargs"]))')

.PHONY: sim-gec_top sim-mac3
sim-gec_top:
	$(call simulate,build/sim/mac4,,1,$(BENCH_RUNS))

sim-mac3:
	$(call simulate,build/sim/mac3,GEC_MAC_COLUMNS=3,1,$(BENCH_RUNS))

# README PICTURE
# A small copy of the placed top's picture, for the README.
.PHONY: picture
picture: image-gec_top
	convert $(TOP)/placed/gec_top.png -resize 900x -colors 32 doc/images/gec_top_placed.png

# REFERENCE MODEL
.PHONY: model-test cases-check
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/

cases-check:
	$(PYTHON) model/gen_cases.py --check

# PROJECT TEST
# The test command of the README and of continuous integration.
TESTS = model-test cases-check bench-gec_slice bench-gec_top place-gec_slice check-gec_slice \
        equivalence-gec_slice early-gec_slice $(TOP_TESTS) early-gec_top

.PHONY: test
test:
	scripts/run_tests.sh $(TESTS)
