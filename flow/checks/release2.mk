# RELEASE 2.0 LAYOUT CHECKS
# The SRAM clock slew, the port registers' clock offsets and the spare cells
# of the final layout. They read the build as it stands and never remake a
# stage of it, so a missing input stops the target. RELEASE2_DB,
# RELEASE2_SPEF and SPARES_DEF_<level> may name another build's files.
RELEASE2 ?= build/release2_checks
RELEASE2_DB ?= $(SLICE_RESULTS)/6_final.odb
RELEASE2_SPEF ?= $(SLICE_RESULTS)/6_final.spef
release2_input = @test -s $(1) || { echo "FAIL  $(1) is missing; build that stage first"; exit 1; }

# CORNER SESSIONS
# Each corner is timed in a session of its own, in func mode.
RELEASE2_LIBS_SS = $(SLOW_LIBS)
RELEASE2_LIBS_TT = $(TYPICAL_LIBS)
RELEASE2_LIBS_FF = $(FAST_LIBS)
RELEASE2_SESSION = CHECK_DB=$(RELEASE2_DB) CHECK_SPEF=$(RELEASE2_SPEF) CHECK_SDC=$(SLICE_SDC) SDC_MODE=func

# $(call release2_corner,script,folder,corner,settings)
release2_corner = $(RELEASE2_SESSION) CHECK_LIBS='$(RELEASE2_LIBS_$(3))' CHECK_OUT=$(2)/$(3).tsv $(4) \
  $(call router_session,$(1)) > $(2)/$(3).log 2>&1 \
  || { tail -5 $(2)/$(3).log; echo "FAIL  the session at $(3) did not finish"; exit 1; }

.PHONY: sram-clock-gec_slice port-offsets-gec_slice spares-gec_slice spares-gec_top

# SRAM CLOCK SLEW
# Every clock pin of every SRAM, at TT.
SRAM_CLOCK_SLEW_MAX = 60
SRAM_CLOCK_OUT = $(RELEASE2)/gec_slice/sram_clock

sram-clock-gec_slice:
	$(call release2_input,$(RELEASE2_DB))
	$(call release2_input,$(RELEASE2_SPEF))
	rm -rf $(SRAM_CLOCK_OUT)
	mkdir -p $(SRAM_CLOCK_OUT)
	@$(call release2_corner,flow/checks/sram_clock.tcl,$(SRAM_CLOCK_OUT),SS,CHECK_MACRO=$(SRAM_NAME))
	@$(call release2_corner,flow/checks/sram_clock.tcl,$(SRAM_CLOCK_OUT),TT,CHECK_MACRO=$(SRAM_NAME))
	@$(call release2_corner,flow/checks/sram_clock.tcl,$(SRAM_CLOCK_OUT),FF,CHECK_MACRO=$(SRAM_NAME))
	@$(PYTHON) flow/checks/clock_corners.py slews --judge TT --max $(SRAM_CLOCK_SLEW_MAX) \
	  --table $(foreach corner,SS TT FF,$(corner)=$(SRAM_CLOCK_OUT)/$(corner).tsv) | tee $(SRAM_CLOCK_OUT)/report.txt

# PORT REGISTER OFFSETS
# Registers that capture from a data input or launch to a data output, scan
# ports and the clock aside, against the mean clock arrival of the
# partition's registers, at SS and FF.
PORT_OFFSET_MAX = 30
PORT_OFFSET_OUT = $(RELEASE2)/gec_slice/port_offsets

port-offsets-gec_slice:
	$(call release2_input,$(RELEASE2_DB))
	$(call release2_input,$(RELEASE2_SPEF))
	rm -rf $(PORT_OFFSET_OUT)
	mkdir -p $(PORT_OFFSET_OUT)
	@$(call release2_corner,flow/checks/port_offsets.tcl,$(PORT_OFFSET_OUT),SS,CHECK_CLOCK=core_clk)
	@$(call release2_corner,flow/checks/port_offsets.tcl,$(PORT_OFFSET_OUT),FF,CHECK_CLOCK=core_clk)
	@$(PYTHON) flow/checks/clock_corners.py offsets --max $(PORT_OFFSET_MAX) \
	  --table $(foreach corner,SS FF,$(corner)=$(PORT_OFFSET_OUT)/$(corner).tsv) | tee $(PORT_OFFSET_OUT)/report.txt

# SPARE CELLS
# The clusters of SPARE_CLUSTER in the level's configuration. Spares and
# their tie cells take 0.5% to 2% of the level's standard-cell area, and
# every other standard cell lies within a distance of a full cluster's
# centroid. The placed design's rule checks take the same limits.
SPARE_DISTANCE_gec_slice = 25
SPARE_DISTANCE_gec_top = 40
SPARE_SHARE = 0.005 0.02
SPARES_DEF_gec_slice ?= $(SLICE)/6_final.def
SPARES_DEF_gec_top ?= $(TOP)/6_final.def
SPARES_LEFS_gec_slice = $(CELL_LEFS)
SPARES_LEFS_gec_top = $(CELL_LEFS) $(ROUTED_VIEWS)/gec_slice.lef
SPARES_CONFIG_gec_slice = $(SLICE_CONFIG)
SPARES_CONFIG_gec_top = $(TOP_CONFIG)

spares-gec_slice spares-gec_top: spares-%:
	$(call release2_input,$(SPARES_DEF_$*))
	@$(PYTHON) flow/checks/spares.py --level $* --config $(SPARES_CONFIG_$*) --def $(SPARES_DEF_$*) \
	  --lefs $(SPARES_LEFS_$*) --distance $(SPARE_DISTANCE_$*) --share $(SPARE_SHARE)

# SPARE FLOP LEAVES
# Every spare flop on an ungated leaf, and none on the top's early taps
# (specification, Release 3.0, Targets).
SPARE_EARLY_PATTERN = clock_trunk_early*

.PHONY: spare-leaves-gec_slice spare-leaves-gec_top
spare-leaves-gec_slice: $(SLICE)/6_final.def
	@CHECK_DB=$(SLICE_RESULTS)/6_final.odb CHECK_EARLY_PATTERN='$(SPARE_EARLY_PATTERN)' \
	  $(call router_session,flow/checks/spare_leaves.tcl) 2>&1 | grep -E '^(PASS|FAIL|  )'

spare-leaves-gec_top: $(TOP)/6_final.def
	@CHECK_DB=$(BACKEND_RESULTS)/6_final.odb CHECK_EARLY_PATTERN='$(SPARE_EARLY_PATTERN)' \
	  $(call router_session,flow/checks/spare_leaves.tcl) 2>&1 | grep -E '^(PASS|FAIL|  )'
