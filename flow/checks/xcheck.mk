# FOUR-STATE RESET CHECK
# The routed and the synthesized netlists run from unknown registers and SRAM
# rows, with unknown data on their inputs, and every control output must be
# known once reset has acted. The top runs once with both resets together and
# once with the core reset applied last and the consumer held off.
# XCHECK_PLUSARGS goes to every run, for example +no_reset=hresetn, which
# must fail.
XCHECK = build/xcheck
XCHECK_THREADS ?= 4
XCHECK_PLUSARGS ?=
XCHECK_CELL_MODELS = $(addprefix $(PLATFORM_FOLDER)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v \
  INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
XCHECK_SETTINGS = XCHECK_CELL_MODELS='$(XCHECK_CELL_MODELS)' XCHECK_SRAM_MODEL=tb/models/fakeregfile_128x64.v \
  XCHECK_THREADS=$(XCHECK_THREADS)

# $(call xcheck,run,bench,netlists,plusargs)
xcheck = $(XCHECK_SETTINGS) tools/xcheck.sh $(XCHECK)/$(1) $(2) '$(3)' $(4) $(XCHECK_PLUSARGS)

XCHECK_TOP_BENCH = tb/netlist/gec_xcheck_tb.sv
XCHECK_SLICE_BENCH = tb/netlist/gec_slice_xcheck_tb.sv
XCHECK_STAGGERED = +core_reset_delay=30 +m_axis_tready=0
XCHECK_ROUTED_NETLISTS = $(TOP)/6_final.v $(ROUTED_VIEWS)/gec_slice.v
XCHECK_SYNTH_NETLISTS = $(TOP)/synth/gec_top.v $(SLICE)/synth/gec_slice.v

.PHONY: xcheck-gec_top xcheck-gec_slice

xcheck-gec_top: $(TOP)/6_final.def $(SLICE)/6_final.def
	@status=0; \
	$(call xcheck,gec_top_routed,$(XCHECK_TOP_BENCH),$(XCHECK_ROUTED_NETLISTS)) || status=1; \
	$(call xcheck,gec_top_routed_staggered,$(XCHECK_TOP_BENCH),$(XCHECK_ROUTED_NETLISTS),$(XCHECK_STAGGERED)) || status=1; \
	$(call xcheck,gec_top_synth,$(XCHECK_TOP_BENCH),$(XCHECK_SYNTH_NETLISTS)) || status=1; \
	$(call xcheck,gec_top_synth_staggered,$(XCHECK_TOP_BENCH),$(XCHECK_SYNTH_NETLISTS),$(XCHECK_STAGGERED)) || status=1; \
	exit $$status

xcheck-gec_slice: $(SLICE)/6_final.def
	@status=0; \
	$(call xcheck,gec_slice_routed,$(XCHECK_SLICE_BENCH),$(SLICE)/6_final.v) || status=1; \
	$(call xcheck,gec_slice_routed_stalled,$(XCHECK_SLICE_BENCH),$(SLICE)/6_final.v,+out_ready=0) || status=1; \
	$(call xcheck,gec_slice_synth,$(XCHECK_SLICE_BENCH),$(SLICE)/synth/gec_slice.v) || status=1; \
	exit $$status
