# OWN CHECKS OF THE ECO'D TOP
# The checks that make signoff runs on release 2.0's top, run again on the
# ECO'd top with the eight unchanged partitions.
ECO2_FLAT = $(ECO2)/flat
ECO2_FLAT_SESSION = FLAT_TOP_NETLIST=$(ECO2)/6_final.v FLAT_SLICE_NETLIST=$(ROUTED_VIEWS)/gec_slice.v \
  FLAT_SLICE_SPEF=$(ROUTED_VIEWS)/gec_slice.spef FLAT_TOP_SDC=$(TOP_SDC) FLAT_SLICE_SDC=$(SLICE_SDC)

.PHONY: flat-gec_top_eco2 clock-figures-gec_top_eco2 scan-gec_top_eco2 xcheck-gec_top_eco2 hold-buffers-gec_top_eco2 \
        equivalence-gec_top_eco2 check-gec_top_eco2 spares-gec_top_eco2 signoff-gec_top_eco2 power-sum-gec_top_eco2

# FLAT TIMING
flat-gec_top_eco2: $(ECO2)/6_final.def
	rm -rf $(ECO2_FLAT)
	mkdir -p $(ECO2_FLAT)
	@for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%%:*}; corner=$${run#*:}; \
	  if [ $$corner = slow ]; then libs='$(SLOW_LIBS)'; else libs='$(FAST_LIBS)'; fi; \
	  echo "Flat timing, $$mode at $$corner"; \
	  $(ECO2_FLAT_SESSION) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    FLAT_TOP_SPEF=$(ECO2)/spef/gec_top_$$corner.spef FLAT_OUT=$(ECO2_FLAT)/$${mode}_$$corner \
	    $(call router_session,flow/gec_top/flat_timing.tcl) > $(ECO2_FLAT)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(ECO2_FLAT)/$${mode}_$$corner.log; echo "FAIL  flat timing of $$mode at $$corner did not finish"; exit 1; }; \
	done
	tclsh flow/gec_top/flat_report.tcl $(ECO2_FLAT) func_slow func_fast shift_slow shift_fast

# CLOCK FIGURES
clock-figures-gec_top_eco2:
	$(call size_input,$(ECO2_FLAT)/func_slow.txt)
	$(call size_input,$(ECO2_FLAT)/func_fast.txt)
	$(PYTHON) scripts/clock_figures.py --slow $(ECO2_FLAT)/func_slow.txt --fast $(ECO2_FLAT)/func_fast.txt \
	  --insertion-max $(CLOCK_INSERTION_MAX) --strip-max $(CLOCK_STRIP_MAX) --offset-max $(CLOCK_OFFSET_MAX)

# SCAN SHIFT
# The chain table is the one that the ECO wrote, with the two spare flops in
# their chains. ECO2_SCAN_TABLE = $(SCAN_TOP_REPORT) runs the shift on
# release 2.0's table instead, which must fail.
ECO2_SCAN_TABLE ?= $(ECO2)/scan_chains.txt

scan-gec_top_eco2: $(ECO2)/6_final.def $(ROUTED_VIEWS)/gec_slice.lef
	rm -rf $(SCAN_FOLDER)/gec_top_eco2
	mkdir -p $(SCAN_FOLDER)/gec_top_eco2
	$(PYTHON) flow/checks/scan_chains.py --design gec_top --netlist $(ECO2)/6_final.v --report $(ECO2_SCAN_TABLE) \
	  --partition gec_slice --partition-netlist $(ROUTED_VIEWS)/gec_slice.v --partition-report $(SCAN_SLICE_REPORT) \
	  --partitions 8 --out $(SCAN_FOLDER)/gec_top_eco2/chains.txt
	@$(call scan_shift,$(SCAN_FOLDER)/gec_top_eco2,GEC_SCAN_TOP,$(SCAN_FOLDER)/gec_top_eco2/chains.txt,$(ROUTED_VIEWS)/gec_slice.v $(ECO2)/6_final.v)

# FOUR-STATE SIMULATION
# The patched copy of the netlist bench expects the new ID.
ECO2_XCHECK_BENCH = $(ECO2_SRC)/tb/netlist/gec_xcheck_tb.sv

xcheck-gec_top_eco2: $(ECO2)/6_final.def $(SLICE)/6_final.def $(ECO2_SRC)/patched
	@status=0; \
	$(call xcheck,gec_top_eco2_routed,$(ECO2_XCHECK_BENCH),$(ECO2)/6_final.v $(ROUTED_VIEWS)/gec_slice.v) || status=1; \
	$(call xcheck,gec_top_eco2_routed_staggered,$(ECO2_XCHECK_BENCH),$(ECO2)/6_final.v $(ROUTED_VIEWS)/gec_slice.v,$(XCHECK_STAGGERED)) || status=1; \
	$(call xcheck,gec_top_eco2_synth,$(ECO2_XCHECK_BENCH),$(ECO2)/synth/gec_top.v $(SLICE)/synth/gec_slice.v) || status=1; \
	$(call xcheck,gec_top_eco2_synth_staggered,$(ECO2_XCHECK_BENCH),$(ECO2)/synth/gec_top.v $(SLICE)/synth/gec_slice.v,$(XCHECK_STAGGERED)) || status=1; \
	exit $$status

# HOLD BUFFERS
HOLD_BUFFERS_gec_top_eco2 = $(HOLD_BUFFERS_gec_top)

hold-buffers-gec_top_eco2:
	$(call size_input,$(ECO2)/1_synth.v)
	$(call size_input,$(ECO2)/6_final.def)
	mkdir -p $(SIZE)/gec_top_eco2
	$(SIZE_COUNT) classes --level gec_top --netlist $(ECO2)/1_synth.v --def $(ECO2)/6_final.def \
	  --out $(SIZE)/gec_top_eco2/classes.txt > /dev/null
	$(SIZE_COUNT) limit --level gec_top --classes $(SIZE)/gec_top_eco2/classes.txt --label "Hold buffers" \
	  --max $(HOLD_BUFFERS_gec_top_eco2)

# EQUIVALENCE
# The ECO's netlist against the patched RTL, with the partitions as the cells
# of their slow view, both clocks. Registers are free: the two spare flops
# stand for the RTL's drop_multiple and a copy of register_select[0]. Two
# multiplexers of the reference, written from case statements, hold x for a
# select that no arm names. ECO2_EQ_FAULT=1 proves the same netlist against
# release 2.0's RTL, and passes only where the checker finds the difference
# (exit 1).
ECO2_EQ_FAULT ?= 0
ECO2_EQ_RTL = $(if $(filter 1,$(ECO2_EQ_FAULT)),$(TOP_RTL),$(ECO2_RTL))
ECO2_EQ_INCLUDES = $(if $(filter 1,$(ECO2_EQ_FAULT)),rtl,$(ECO2_SRC)/rtl)
ECO2_EQ_WORK = $(ECO2)/equivalence$(if $(filter 1,$(ECO2_EQ_FAULT)),_release_2_0)
ECO2_EQ_EXPECTED = $(if $(filter 1,$(ECO2_EQ_FAULT)),1,0)

equivalence-gec_top_eco2: private SLOW_LIBS += $(shell realpath -m $(ECO2)/synth/gec_slice_slow.lib)
equivalence-gec_top_eco2: private RTL_INCLUDES = $(ECO2_EQ_INCLUDES)
equivalence-gec_top_eco2: export EQ_CONTROL_RULE = off
equivalence-gec_top_eco2: export EQ_GOLDEN_X = dont_care
equivalence-gec_top_eco2: $(ECO2)/6_final.def $(ECO2)/synth/gec_top.v
	@status=0; \
	$(subst @echo,echo,$(call equivalence,$(ECO2_EQ_WORK),gec_top,$(ECO2)/6_final.v,$(ECO2)/synth/stages,$(ECO2_EQ_RTL),GEC_MAC_COLUMNS=$(MAC_COLUMNS),core_clk hclk)) \
	  || status=$$?; \
	tail -2 $(ECO2_EQ_WORK).log; \
	if [ $$status -ne $(ECO2_EQ_EXPECTED) ]; then \
	  echo "FAIL  exit $$status, where $(ECO2_EQ_EXPECTED) was expected; see $(ECO2_EQ_WORK).log"; exit 1; \
	fi; \
	echo "PASS  equivalence of the ECO'd netlist, exit $$status as expected"

# FLOORPLAN AND SCAN RULES
# The rules of the placed top, on the ECO'd top's final DEF and chain table.
# The spares are left to their own check below.
check-gec_top_eco2: $(ECO2)/6_final.def
	@$(PYTHON) flow/common/check_top.py --config $(TOP_CONFIG) \
	  --floorplan $(BACKEND)/placed/floorplan.def --placed $< --chain-report $(ECO2)/scan_chains.txt \
	  --lefs $(CELL_LEFS) $(ROUTED_VIEWS)/gec_slice.lef --partition gec_slice --instance u_slice --columns 4 \
	  --aspect 2 --channel 12 --top-layer M7 --supply-layers M8 M9 \
	  --chains core_clk:32-38 hclk:39 --sync-pattern '*u_*sync*.meta*' --slvt 0.35 \
	  --spare-distance $(SPARE_DISTANCE_gec_top) --spare-share $(SPARE_SHARE) --spares-used $(ECO2)/eco/spares_used.txt

# SPARES LEFT
# The spares that the ECO used, by name, and what is left: full clusters,
# the spare share and the standard cells without a full cluster within the
# top's distance. The list of spares for the hand-off marks the used ones.
spares-gec_top_eco2: $(ECO2)/6_final.def
	@$(PYTHON) flow/checks/spares.py --level gec_top_eco2 --config $(TOP_CONFIG) --def $(ECO2)/6_final.def \
	  --lefs $(SPARES_LEFS_gec_top) --distance $(SPARE_DISTANCE_gec_top) --share $(SPARE_SHARE) \
	  --used $(ECO2)/eco/spares_used.txt --list $(ECO2)/eco/spares.tsv

# SIGN-OFF
signoff-gec_top_eco2: $(ECO2)/synth/gec_top.v $(ECO2)/6_final.gds $(SIGNOFF_VIEWS) $(REBUILT) $(ECO2_SRC)/patched
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/gec_top_eco2.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) > build/signoff/gec_top_eco2.log 2>&1 || true
	@$(call signoff_verdict,build/signoff/gec_top_eco2.log)

power-sum-gec_top_eco2:
	$(PYTHON) scripts/power_sum.py --top build/signoff/gec_top_eco2/report.json \
	  --partition build/signoff/gec_slice/report.json --copies $(SLICE_COPIES)
