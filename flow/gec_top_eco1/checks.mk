# OWN CHECKS OF THE ECO'D TOP
# The checks that make signoff runs on release 1.2's top, run again on the
# ECO'd top with the eight unchanged partitions.
ECO1_FLAT_SESSION = FLAT_TOP_NETLIST=$(ECO1)/6_final.v FLAT_SLICE_NETLIST=$(ROUTED_VIEWS)/gec_slice.v \
  FLAT_SLICE_SPEF=$(ROUTED_VIEWS)/gec_slice.spef FLAT_TOP_SDC=$(TOP_SDC) FLAT_SLICE_SDC=$(SLICE_SDC)

.PHONY: flat-gec_top_eco1 scan-gec_top_eco1 xcheck-gec_top_eco1 hold-buffers-gec_top_eco1 \
        clock-figures-gec_top_eco1 equivalence-gec_top_eco1 signoff-gec_top_eco1 power-sum-gec_top_eco1 \
        check-gec_top_eco1

# FLAT TIMING
flat-gec_top_eco1: $(ECO1)/6_final.def
	rm -rf $(ECO1_FLAT)
	mkdir -p $(ECO1_FLAT)
	@for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%%:*}; corner=$${run#*:}; \
	  if [ $$corner = slow ]; then libs='$(SLOW_LIBS)'; else libs='$(FAST_LIBS)'; fi; \
	  echo "Flat timing, $$mode at $$corner"; \
	  $(ECO1_FLAT_SESSION) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    FLAT_TOP_SPEF=$(ECO1)/spef/gec_top_$$corner.spef FLAT_OUT=$(ECO1_FLAT)/$${mode}_$$corner \
	    $(call router_session,flow/gec_top/flat_timing.tcl) > $(ECO1_FLAT)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(ECO1_FLAT)/$${mode}_$$corner.log; echo "FAIL  flat timing of $$mode at $$corner did not finish"; exit 1; }; \
	done
	tclsh flow/gec_top/flat_report.tcl $(ECO1_FLAT) func_slow func_fast shift_slow shift_fast

# CLOCK FIGURES
clock-figures-gec_top_eco1:
	$(call size_input,$(ECO1_FLAT)/func_slow.txt)
	$(call size_input,$(ECO1_FLAT)/func_fast.txt)
	$(PYTHON) scripts/clock_figures.py --slow $(ECO1_FLAT)/func_slow.txt --fast $(ECO1_FLAT)/func_fast.txt \
	  --insertion-max $(CLOCK_INSERTION_MAX) --strip-max $(CLOCK_STRIP_MAX) --offset-max $(CLOCK_OFFSET_MAX)

# SCAN SHIFT
# The chain table is the one that the ECO wrote, with the new flops in
# chain 35.
scan-gec_top_eco1: $(ECO1)/6_final.def $(ROUTED_VIEWS)/gec_slice.lef
	rm -rf $(SCAN_FOLDER)/gec_top_eco1
	mkdir -p $(SCAN_FOLDER)/gec_top_eco1
	$(PYTHON) flow/checks/scan_chains.py --design gec_top --netlist $(ECO1)/6_final.v --report $(ECO1)/scan_chains.txt \
	  --partition gec_slice --partition-netlist $(ROUTED_VIEWS)/gec_slice.v --partition-report $(SCAN_SLICE_REPORT) \
	  --partitions 8 --out $(SCAN_FOLDER)/gec_top_eco1/chains.txt
	@$(call scan_shift,$(SCAN_FOLDER)/gec_top_eco1,GEC_SCAN_TOP,$(SCAN_FOLDER)/gec_top_eco1/chains.txt,$(ROUTED_VIEWS)/gec_slice.v $(ECO1)/6_final.v)

# FOUR-STATE SIMULATION
# The patched copy of the netlist bench expects the new ID and DROP_INFO.
ECO1_XCHECK_BENCH = $(ECO1_SRC)/tb/netlist/gec_xcheck_tb.sv

xcheck-gec_top_eco1: $(ECO1)/6_final.def $(SLICE)/6_final.def $(ECO1_SRC)/patched
	@status=0; \
	$(call xcheck,gec_top_eco1_routed,$(ECO1_XCHECK_BENCH),$(ECO1)/6_final.v $(ROUTED_VIEWS)/gec_slice.v) || status=1; \
	$(call xcheck,gec_top_eco1_routed_staggered,$(ECO1_XCHECK_BENCH),$(ECO1)/6_final.v $(ROUTED_VIEWS)/gec_slice.v,$(XCHECK_STAGGERED)) || status=1; \
	$(call xcheck,gec_top_eco1_synth,$(ECO1_XCHECK_BENCH),$(ECO1)/synth/gec_top.v $(SLICE)/synth/gec_slice.v) || status=1; \
	$(call xcheck,gec_top_eco1_synth_staggered,$(ECO1_XCHECK_BENCH),$(ECO1)/synth/gec_top.v $(SLICE)/synth/gec_slice.v,$(XCHECK_STAGGERED)) || status=1; \
	exit $$status

# HOLD BUFFERS
HOLD_BUFFERS_gec_top_eco1 = $(HOLD_BUFFERS_gec_top)

hold-buffers-gec_top_eco1:
	$(call size_input,$(ECO1)/1_synth.v)
	$(call size_input,$(ECO1)/6_final.def)
	mkdir -p $(SIZE)/gec_top_eco1
	$(SIZE_COUNT) classes --level gec_top --netlist $(ECO1)/1_synth.v --def $(ECO1)/6_final.def \
	  --out $(SIZE)/gec_top_eco1/classes.txt > /dev/null
	$(SIZE_COUNT) limit --level gec_top --classes $(SIZE)/gec_top_eco1/classes.txt --label "Hold buffers" \
	  --max $(HOLD_BUFFERS_gec_top_eco1)

# EQUIVALENCE
# The ECO's netlist against the patched RTL, with the partitions as the cells
# of their slow view. The top has two clocks. Two multiplexers of the
# reference, written from case statements, hold x for a select that no arm
# names, so an x of the reference lets either value pass. The checker
# refuses paths through links, so the partition's view goes by its real path.
equivalence-gec_top_eco1: private SLOW_LIBS += $(shell realpath -m $(ECO1)/synth/gec_slice_slow.lib)
equivalence-gec_top_eco1: private RTL_INCLUDES = $(ECO1_SRC)/rtl
equivalence-gec_top_eco1: export EQ_CONTROL_RULE = off
equivalence-gec_top_eco1: export EQ_GOLDEN_X = dont_care
equivalence-gec_top_eco1: $(ECO1)/6_final.def
	$(call equivalence,$(ECO1)/equivalence,gec_top,$(ECO1)/6_final.v,$(ECO1)/synth/stages,$(ECO1_RTL),GEC_MAC_COLUMNS=$(MAC_COLUMNS),core_clk hclk)
	tail -1 $(ECO1)/equivalence.log

# FLOORPLAN AND SCAN RULES
# The rules of the placed top, on the ECO'd top's final DEF and chain table.
check-gec_top_eco1: $(ECO1)/6_final.def
	@$(PYTHON) flow/common/check_top.py --config $(TOP_CONFIG) \
	  --floorplan $(BACKEND)/placed/floorplan.def --placed $< --chain-report $(ECO1)/scan_chains.txt \
	  --lefs $(CELL_LEFS) $(ROUTED_VIEWS)/gec_slice.lef --partition gec_slice --instance u_slice --columns 4 \
	  --aspect 2 --channel 12 --top-layer M7 --supply-layers M8 M9 \
	  --chains core_clk:32-38 hclk:39 --sync-pattern '*u_*sync*.meta*' --slvt 0.35

# SIGN-OFF
signoff-gec_top_eco1: $(ECO1)/synth/gec_top.v $(ECO1)/6_final.gds $(SIGNOFF_VIEWS) $(REBUILT) \
    $(ECO1)/eco/gec_top_eco1.frozen.toml $(ECO1_SRC)/patched
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/gec_top_eco1.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) > build/signoff/gec_top_eco1.log 2>&1 || true
	@$(call signoff_verdict,build/signoff/gec_top_eco1.log)

power-sum-gec_top_eco1:
	$(PYTHON) scripts/power_sum.py --top build/signoff/gec_top_eco1/report.json \
	  --partition build/signoff/gec_slice/report.json --copies $(SLICE_COPIES)
