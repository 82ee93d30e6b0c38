# HAND-OFF VIEWS
# Every view of both levels for integration, made from the final databases
# and the committed files into build/handoff. The routed partition's views
# that the top's back end reads (abstract, timing views, GDS, netlist and
# parasitics) are exactly what the hand-off needs, so they are copied, not
# written again. HANDOFF_RUN names the release run in the manifest. A new
# name, or a change to this file, remakes every view.
HANDOFF = build/handoff
HANDOFF_SLICE = $(HANDOFF)/gec_slice
HANDOFF_TOP = $(HANDOFF)/gec_top
HANDOFF_FLAT = $(HANDOFF)/flat
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_STAMPS = $(HANDOFF_WORK)/stamps
HANDOFF_RUN ?= unrecorded
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_LIBS_slow = $(SLOW_LIBS)
HANDOFF_LIBS_typical = $(TYPICAL_LIBS)
HANDOFF_LIBS_fast = $(FAST_LIBS)
die_area = $(shell sed -n 's/^export DIE_AREA *= *//p' $(1))

.PHONY: handoff

$(eval $(call content_stamp,$(HANDOFF_STAMPS)/run.sha,flow/handoff/handoff.mk,$(HANDOFF_RUN)))

# $(call handoff_copy,view,source,rule of the source)
define handoff_copy
$(1): $(2) $(3) $(HANDOFF_STAMPS)/run.sha
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# $(call handoff_session,log,settings,script) runs one router session.
handoff_session = $(2) $(call router_session,$(3)) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# $(call handoff_check,log,settings) reads a view back in a fresh session.
handoff_check = $(call handoff_session,$(1),$(2),flow/handoff/check_view.tcl); grep '^HANDOFF' $(1)

# PARTITION VIEWS
HANDOFF_SLICE_DB = $(SLICE_RESULTS)/6_final.odb
HANDOFF_SLICE_SPEF = $(ROUTED_VIEWS)/gec_slice.spef

$(eval $(call handoff_copy,$(HANDOFF_SLICE)/gec_slice.odb,$(HANDOFF_SLICE_DB)))
$(eval $(call handoff_copy,$(HANDOFF_SLICE)/gec_slice.gds,$(ROUTED_VIEWS)/gec_slice.gds,$(ROUTED_VIEWS)/gec_slice.lef))
$(eval $(call handoff_copy,$(HANDOFF_SLICE)/gec_slice.v,$(ROUTED_VIEWS)/gec_slice.v,$(ROUTED_VIEWS)/gec_slice.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_SLICE)/gec_slice_$(corner).spef,\
  $(HANDOFF_SLICE_SPEF),$(ROUTED_VIEWS)/gec_slice.lef)))

$(HANDOFF_SLICE)/gec_slice.lef: $(ROUTED_VIEWS)/gec_slice.lef flow/handoff/check_lef.py $(HANDOFF_STAMPS)/run.sha
	@mkdir -p $(@D)
	cp $< $@
	$(PYTHON) flow/handoff/check_lef.py --lef $@ --macro gec_slice --die $(call die_area,$(SLICE_CONFIG))

$(HANDOFF_SLICE)/gec_slice_%.lib: $(ROUTED_VIEWS)/gec_slice.lef flow/handoff/check_view.tcl $(HANDOFF_STAMPS)/run.sha
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	cp $(ROUTED_VIEWS)/gec_slice_$*.lib $@
	@$(call handoff_check,$(HANDOFF_LOGS)/gec_slice_$*_lib.log,HANDOFF_LIBS='$(HANDOFF_LIBS_$*)' \
	  HANDOFF_VIEW=$@ HANDOFF_VIEW_CELL=gec_slice_$*/gec_slice)

# PARTITION CONSTRAINTS
# Each mode's budgets are written against the final tree, checked against
# sign-off's port budgets, and read back at every corner.
$(eval $(call content_stamp,$(HANDOFF_STAMPS)/slice_sdc.sha,$(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_SPEF) $(SLICE_SDC) \
  signoff/gec_slice.common.toml flow/handoff/write_sdc.tcl flow/handoff/check_view.tcl flow/handoff/check_budgets.py,\
  $(SLOW_LIBS) $(TOOL_VERSIONS)))
$(HANDOFF_STAMPS)/slice_sdc.sha: $(HANDOFF_SLICE_DB) $(ROUTED_VIEWS)/gec_slice.lef

$(HANDOFF_SLICE)/gec_slice_%.sdc: $(HANDOFF_STAMPS)/slice_sdc.sha $(HANDOFF_STAMPS)/run.sha
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_session,$(HANDOFF_LOGS)/gec_slice_$*_sdc.log,SDC_MODE=$* HANDOFF_SLOW_LIBS='$(SLOW_LIBS)' \
	  HANDOFF_TYPICAL_LIBS='$(TYPICAL_LIBS)' HANDOFF_FAST_LIBS='$(FAST_LIBS)' HANDOFF_DB=$(HANDOFF_SLICE_DB) \
	  HANDOFF_SPEF=$(HANDOFF_SLICE_SPEF) HANDOFF_SDC=$(SLICE_SDC) HANDOFF_OUT=$@,flow/handoff/write_sdc.tcl)
	$(PYTHON) flow/handoff/check_budgets.py --sdc $@ --config signoff/gec_slice.common.toml --mode $*
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check,$(HANDOFF_LOGS)/gec_slice_$*_sdc_$(corner).log, \
	  HANDOFF_CORNER=$(corner) HANDOFF_LIBS='$(HANDOFF_LIBS_$(corner))' HANDOFF_DB=$(HANDOFF_SLICE_DB) \
	  HANDOFF_SPEF=$(HANDOFF_SLICE_SPEF) HANDOFF_CHECK_SDC=$@);)

# PARTITION PIN ORDER
$(eval $(call content_stamp,$(HANDOFF_STAMPS)/slice_pins.sha,$(HANDOFF_SLICE_DB) $(SLICE)/placed/pins.tsv \
  flow/handoff/pin_order.tcl,$(TOOL_VERSIONS)))
$(HANDOFF_STAMPS)/slice_pins.sha: $(HANDOFF_SLICE_DB) $(SLICE)/placed/gec_slice.def

$(HANDOFF_SLICE)/gec_slice_pins.tsv: $(HANDOFF_STAMPS)/slice_pins.sha $(HANDOFF_STAMPS)/run.sha
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_session,$(HANDOFF_LOGS)/gec_slice_pins.log,HANDOFF_DB=$(HANDOFF_SLICE_DB) \
	  HANDOFF_PLACED_PINS=$(SLICE)/placed/pins.tsv HANDOFF_OUT=$@,flow/handoff/pin_order.tcl)
	@grep '^HANDOFF' $(HANDOFF_LOGS)/gec_slice_pins.log

# SPARE CELLS
# Each level's spares with their masters and places, for a later metal-only
# fix, written by the final layout's spare check.
$(HANDOFF_SLICE)/gec_slice_spares.tsv: $(SLICE)/6_final.def flow/checks/spares.py $(HANDOFF_STAMPS)/run.sha
	@mkdir -p $(@D)
	$(PYTHON) flow/checks/spares.py --level gec_slice --config $(SLICE_CONFIG) --def $< --lefs $(CELL_LEFS) \
	  --distance $(SPARE_DISTANCE_gec_slice) --share $(SPARE_SHARE) --list $@ | tail -1

$(HANDOFF_TOP)/gec_top_spares.tsv: $(TOP)/6_final.def flow/checks/spares.py $(HANDOFF_STAMPS)/run.sha
	@mkdir -p $(@D)
	$(PYTHON) flow/checks/spares.py --level gec_top --config $(TOP_CONFIG) --def $< \
	  --lefs $(CELL_LEFS) $(ROUTED_VIEWS)/gec_slice.lef --distance $(SPARE_DISTANCE_gec_top) --share $(SPARE_SHARE) \
	  --list $@ | tail -1

# TOP-LEVEL VIEWS
HANDOFF_TOP_DB = $(BACKEND_RESULTS)/6_final.odb
HANDOFF_TOP_SPEF = $(BACKEND_RESULTS)/6_final.spef
HANDOFF_TOP_LIBS_slow = $(SLOW_LIBS) $(ROUTED_VIEWS)/gec_slice_slow.lib
HANDOFF_TOP_LIBS_typical = $(TYPICAL_LIBS) $(ROUTED_VIEWS)/gec_slice_typical.lib
HANDOFF_TOP_LIBS_fast = $(FAST_LIBS) $(ROUTED_VIEWS)/gec_slice_fast.lib

$(eval $(call handoff_copy,$(HANDOFF_TOP)/gec_top.odb,$(HANDOFF_TOP_DB)))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/gec_top.v,$(TOP)/6_final.v,$(TOP)/6_final.def))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_TOP)/gec_top_$(corner).spef,\
  $(HANDOFF_TOP_SPEF),$(TOP)/6_final.def)))

# TOP-LEVEL LAYOUT VIEWS
$(HANDOFF_TOP)/gec_top.gds: $(TOP)/6_final.gds flow/handoff/check_gds_tree.py $(HANDOFF_STAMPS)/run.sha
	@mkdir -p $(@D)
	cp $< $@
	$(PYTHON) flow/handoff/check_gds_tree.py --gds $@ --top gec_top --partition gec_slice --instance u_slice \
	  --copies 8 --sram $(SRAM_NAME) --srams 8

$(eval $(call content_stamp,$(HANDOFF_STAMPS)/top_lef.sha,$(HANDOFF_TOP_DB) flow/handoff/write_top_lef.tcl \
  flow/handoff/check_lef.py,$(TOOL_VERSIONS)))
$(HANDOFF_STAMPS)/top_lef.sha: $(HANDOFF_TOP_DB)

$(HANDOFF_TOP)/gec_top.lef: $(HANDOFF_STAMPS)/top_lef.sha $(HANDOFF_STAMPS)/run.sha
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_session,$(HANDOFF_LOGS)/gec_top_lef.log,HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_LEF=$@ \
	  HANDOFF_PIN_LAYER=M5 HANDOFF_SUPPLY_LAYER=M9,flow/handoff/write_top_lef.tcl)
	$(PYTHON) flow/handoff/check_lef.py --lef $@ --macro gec_top --die $(call die_area,$(TOP_CONFIG))

# TOP-LEVEL TIMING VIEWS
# The timing model adds an input's driving cell to every arc, while the
# integrator times its own drivers. The top's constraints have no mode without
# drivers, and a change to them would lay the top out again, so the views
# read a generated copy without set_driving_cell, in the flow mode, which
# leaves scan_en free as the partition's view mode does.
HANDOFF_TOP_VIEW_SDC = $(HANDOFF_WORK)/gec_top_view.sdc

$(HANDOFF_TOP_VIEW_SDC): $(TOP_SDC) flow/handoff/view_sdc.tcl
	@mkdir -p $(@D)
	tclsh flow/handoff/view_sdc.tcl $< $@

$(eval $(call content_stamp,$(HANDOFF_STAMPS)/top_lib.sha,$(HANDOFF_TOP_DB) $(HANDOFF_TOP_VIEW_SDC) \
  $(addprefix $(ROUTED_VIEWS)/gec_slice_,slow.lib typical.lib fast.lib) flow/handoff/write_timing_view.tcl \
  flow/handoff/check_view.tcl,$(SLOW_LIBS) $(TOOL_VERSIONS)))
$(HANDOFF_STAMPS)/top_lib.sha: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_VIEW_SDC) $(ROUTED_VIEWS)/gec_slice.lef

$(HANDOFF_TOP)/gec_top_%.lib: $(HANDOFF_STAMPS)/top_lib.sha $(HANDOFF_TOP)/gec_top_%.spef $(HANDOFF_STAMPS)/run.sha
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_session,$(HANDOFF_LOGS)/gec_top_$*_lib.log,SDC_MODE=flow \
	  HANDOFF_LIBS='$(HANDOFF_TOP_LIBS_$*)' HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SPEF=$(HANDOFF_TOP)/gec_top_$*.spef \
	  HANDOFF_SDC=$(HANDOFF_TOP_VIEW_SDC) HANDOFF_NAME=gec_top_$* HANDOFF_LIB=$@,flow/handoff/write_timing_view.tcl)
	@$(call handoff_check,$(HANDOFF_LOGS)/gec_top_$*_lib_check.log,HANDOFF_LIBS='$(HANDOFF_LIBS_$*)' \
	  HANDOFF_VIEW=$@ HANDOFF_VIEW_CELL=gec_top_$*/gec_top)

# TOP-LEVEL CONSTRAINTS
$(eval $(call content_stamp,$(HANDOFF_STAMPS)/top_sdc.sha,$(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) $(TOP_SDC) \
  $(addprefix $(ROUTED_VIEWS)/gec_slice_,slow.lib typical.lib fast.lib) flow/handoff/write_sdc.tcl \
  flow/handoff/check_view.tcl,$(SLOW_LIBS) $(TOOL_VERSIONS)))
$(HANDOFF_STAMPS)/top_sdc.sha: $(HANDOFF_TOP_DB) $(TOP)/6_final.def $(ROUTED_VIEWS)/gec_slice.lef

$(HANDOFF_TOP)/gec_top_%.sdc: $(HANDOFF_STAMPS)/top_sdc.sha $(HANDOFF_STAMPS)/run.sha
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_session,$(HANDOFF_LOGS)/gec_top_$*_sdc.log,SDC_MODE=$* \
	  HANDOFF_SLOW_LIBS='$(HANDOFF_TOP_LIBS_slow)' HANDOFF_TYPICAL_LIBS='$(HANDOFF_TOP_LIBS_typical)' \
	  HANDOFF_FAST_LIBS='$(HANDOFF_TOP_LIBS_fast)' HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) \
	  HANDOFF_SDC=$(TOP_SDC) HANDOFF_OUT=$@,flow/handoff/write_sdc.tcl)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check,$(HANDOFF_LOGS)/gec_top_$*_sdc_$(corner).log, \
	  HANDOFF_CORNER=$(corner) HANDOFF_LIBS='$(HANDOFF_TOP_LIBS_$(corner))' HANDOFF_DB=$(HANDOFF_TOP_DB) \
	  HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) HANDOFF_CHECK_SDC=$@);)

# FLAT TIMING
# The flat check's report and port tables are copied. The check is run again
# only where its inputs have changed since its last report, and a report
# that does not pass stops the hand-off.
HANDOFF_FLAT_FILES = flat_timing.rpt $(foreach run,func_slow func_fast shift_slow shift_fast,$(run).tsv $(run).txt)

$(eval $(call content_stamp,$(HANDOFF_STAMPS)/flat.sha,$(FLAT_INPUTS) $(TOP_SDC) $(SLICE_SDC) \
  flow/gec_top/flat_timing.tcl flow/gec_top/flat_report.tcl,$(SLOW_LIBS) $(FAST_LIBS) $(TOOL_VERSIONS)))
$(HANDOFF_STAMPS)/flat.sha: $(TOP)/6_final.def $(ROUTED_VIEWS)/gec_slice.lef

$(HANDOFF_FLAT)/flat_timing.rpt: $(HANDOFF_STAMPS)/flat.sha $(HANDOFF_STAMPS)/run.sha
	if [ ! $(FLAT)/flat_timing.rpt -nt $< ]; then $(MAKE) --no-print-directory flat-gec_top; fi
	@tail -1 $(FLAT)/flat_timing.rpt | grep -q '^PASS ' || { tail -20 $(FLAT)/flat_timing.rpt; \
	  echo "FAIL  the flat timing report does not pass"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(addprefix $(FLAT)/,$(HANDOFF_FLAT_FILES)) $(@D)/

# HAND-OFF
# The bump list comes from its own target. Every view must be there and not
# empty before the manifest is written.
HANDOFF_VIEWS = $(addprefix $(HANDOFF_SLICE)/gec_slice,.odb .gds .lef .v _pins.tsv _spares.tsv \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
  $(addprefix $(HANDOFF_TOP)/gec_top,.odb .gds .lef .v _spares.tsv \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
  $(HANDOFF_FLAT)/flat_timing.rpt
HANDOFF_EXPECTED = $(HANDOFF_VIEWS) $(HANDOFF_TOP)/bumps.csv $(addprefix $(HANDOFF_FLAT)/,$(HANDOFF_FLAT_FILES))

handoff: $(HANDOFF_VIEWS) bump-list-gec_top
	@$(PYTHON) flow/handoff/manifest.py --folder $(HANDOFF) --run $(HANDOFF_RUN) --out $(HANDOFF)/MANIFEST.txt \
	  --expect $(HANDOFF_EXPECTED)
