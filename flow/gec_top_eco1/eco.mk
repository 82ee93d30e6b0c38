# ECO 1 ON RELEASE 1.2'S ROUTED TOP
# The patched RTL is synthesized as the top was, and the router takes the
# routed top of release 1.2 over to that netlist: new cells in free sites by
# their fan-in, new flops on the nearest leaf of the strip's tree and in the
# nearest core_clk chain, repair on the touched nets only, incremental
# routing and fill. The final step and the GDS follow as for the top.
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))
ECO1_RESULTS = $(ECO1)/flow/results/asap7/gec_top/base
ECO1_LOGS = $(ECO1)/flow/logs/asap7/gec_top/base
ECO1_FLAT = $(ECO1)/flat
ECO1_FLAT_INPUTS = $(ECO1)/6_final.v $(ECO1)/spef/gec_top_slow.spef $(ECO1)/spef/gec_top_fast.spef \
  $(ROUTED_VIEWS)/gec_slice.v $(ROUTED_VIEWS)/gec_slice.spef
ECO1_FILES = flow/gec_top_eco1/eco.tcl flow/gec_top_eco1/scan_netlist.py tools/eco_netlist.tcl \
  flow/common/stage_load.tcl flow/common/eco_route.tcl flow/common/scan.tcl

.PHONY: synth-gec_top_eco1 eco-gec_top_eco1 final-gec_top_eco1 gds-gec_top_eco1

# SYNTHESIS
$(eval $(call content_stamp,$(ECO1)/stamps/synth.sha,$(ECO1_SRC)/patched $(ECO1_RTL) tools/synth.tcl $(TOP_SDC) $(PLACED_VIEWS)/gec_slice_slow.lib,$(MAC_COLUMNS) $(DONT_USE) $(SLOW_LIBS) $(TOOL_VERSIONS)))
$(ECO1)/stamps/synth.sha: $(ECO1_SRC)/patched $(PLACED_VIEWS)/gec_slice.lef

$(ECO1)/synth/gec_top.v: private SLOW_LIBS += $(ECO1)/synth/gec_slice_slow.lib
$(ECO1)/synth/gec_top.v: private RTL_INCLUDES = $(ECO1_SRC)/rtl
$(ECO1)/synth/gec_top.v: $(ECO1)/stamps/synth.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(PLACED_VIEWS)/gec_slice_slow.lib $(@D)/
	$(call synthesize,gec_top,$(@D),$(ECO1_RTL),GEC_MAC_COLUMNS=$(MAC_COLUMNS),$(TOP_SDC))
	grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt
	cp $@ $(ECO1)/1_synth.v

synth-gec_top_eco1: $(ECO1)/synth/gec_top.v

# SYNTHESIZED DIFFERENCE
# Cells and registers of the patched netlist against release 1.2's, both as
# synthesis wrote them.
.PHONY: difference-gec_top_eco1
difference-gec_top_eco1: $(ECO1)/synth/gec_top.v $(TOP)/synth/gec_top.v
	@for netlist in $(TOP)/synth $(ECO1)/synth; do \
	  printf '%s: ' $$netlist; grep -E '^(cells|registers|area)' $$netlist/results.txt | tr '\n' ' '; echo; done

# SCAN NETLIST
# The patched netlist with release 1.2's scan flops and chain hops, so that
# the netlist update keeps the chains and changes only what the RTL changed.
$(ECO1)/netlist/gec_top.v: $(ECO1)/synth/gec_top.v $(TOP)/6_final.v flow/gec_top_eco1/scan_netlist.py
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) flow/gec_top_eco1/scan_netlist.py --routed $(TOP)/6_final.v --patched $< --out $@

# ECO
$(eval $(call content_stamp,$(ECO1)/stamps/eco.sha,$(BACKEND_RESULTS)/6_final.odb $(ECO1)/netlist/gec_top.v $(BACKEND)/placed/scan_chains.txt $(ECO1_FILES) $(ROUTED_TIMING_VIEWS),$(DONT_USE) $(HOLD_REPAIR_OPTIONS) $(TOOL_VERSIONS)))
$(ECO1)/stamps/eco.sha: $(BACKEND_RESULTS)/6_final.odb $(ECO1)/netlist/gec_top.v

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1)/stamps/eco.sha
	rm -rf $(ECO1)/flow $(ECO1)/eco
	mkdir -p $(ECO1_RESULTS) $(ECO1)/eco
	@$(TOP_STAGE_SESSION) STAGE_DB=$(BACKEND_RESULTS)/6_final.odb ECO_DB=$@ ECO_DRC=$(ECO1)/eco/drc.rpt \
	  ECO_DONT_USE='$(DONT_USE)' ECO_NETLIST=$(ECO1)/netlist/gec_top.v ECO_NETLIST_HOOK=tools/eco_netlist.tcl \
	  ECO_CHAINS_IN=$(BACKEND)/placed/scan_chains.txt ECO_CHAINS_OUT=$(ECO1)/eco/scan_chains.txt \
	  ECO_CELLS=$(ECO1)/eco/cells.tsv \
	  $(call router_session,flow/gec_top_eco1/eco.tcl) > $(ECO1)/eco/eco.log 2>&1 || { tail -20 $(ECO1)/eco/eco.log; exit 1; }
	cp $(BACKEND_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(BACKEND_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	grep '^ECO' $(ECO1)/eco/eco.log | grep -v '^ECO clock: u_' > $(ECO1)/eco/summary.txt
	$(call route_summary,drt,$(ECO1)/eco/eco.log) >> $(ECO1)/eco/summary.txt
	cat $(ECO1)/eco/summary.txt

eco-gec_top_eco1: $(ECO1_RESULTS)/6_1_fill.odb

# FINAL DATABASE, DEF, NETLIST, PARASITICS AND GDS
$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb $(TOP_FINAL_FILES) flow/common/orfs.mk
	$(call layout_flow,$(TOP_CONFIG),$(ECO1)/flow,$(TOP_SDC),$(ROUTED_SETTINGS) do-6_final.sdc do-6_report) \
	  > $(ECO1)/eco/final.log 2>&1 || { tail -20 $(ECO1)/eco/final.log; exit 1; }
	$(call flow_log_check,$(ECO1)/flow/logs)

$(ECO1)/6_final.def: $(ECO1_RESULTS)/6_final.odb
	rm -rf $(ECO1)/spef
	mkdir -p $(ECO1)/spef
	cp $(ECO1_RESULTS)/6_final.v $(ECO1)/6_final.v
	cp $(ECO1_RESULTS)/6_final.spef $(ECO1)/spef/gec_top_slow.spef
	cp $(ECO1_RESULTS)/6_final.spef $(ECO1)/spef/gec_top_fast.spef
	cp $(ECO1)/eco/scan_chains.txt $(ECO1)/scan_chains.txt
	cp $(ECO1_RESULTS)/6_final.def $@

final-gec_top_eco1: $(ECO1)/6_final.def

$(ECO1)/6_final.gds: $(ECO1)/6_final.def
	$(call layout_flow,$(TOP_CONFIG),$(ECO1)/flow,$(TOP_SDC),$(ROUTED_SETTINGS) do-gds) \
	  > $(ECO1)/eco/gds.log 2>&1 || { tail -20 $(ECO1)/eco/gds.log; exit 1; }
	cp $(ECO1_RESULTS)/6_final.gds $@

gds-gec_top_eco1: $(ECO1)/6_final.gds

# FROZEN LIST
# The cells that the patch removed, each with the registers that it fed, and
# the new flops, for the sign-off configuration's [frozen] table. It is a
# committed generated file: make writes it anew, and sign-off compares it.
ECO1_NEW_FLOPS = u_in_skid.head_user* u_in_skid.second_user* u_regs.drop_fields* u_regs.drop_valid* u_regs.register_select[6]*

$(ECO1)/eco/gec_top_eco1.frozen.toml: $(ECO1_RESULTS)/6_1_fill.odb flow/gec_top_eco1/frozen_list.py
	$(PYTHON) flow/gec_top_eco1/frozen_list.py --cells $(ECO1)/eco/cells.tsv --routed $(TOP)/6_final.v \
	  --flops $(foreach flop,$(ECO1_NEW_FLOPS),'$(flop)') --out $@

.PHONY: frozen-list-gec_top_eco1
frozen-list-gec_top_eco1: $(ECO1)/eco/gec_top_eco1.frozen.toml
	cp $< signoff/gec_top_eco1.frozen.toml

# PICTURES
# The routed ECO'd top, and the strip's middle with the ECO's cells drawn
# over release 1.2's: new gates red, new flops blue, start cells grey.
ECO1_AREA = 135 0 335 24

.PHONY: picture-gec_top_eco1
picture-gec_top_eco1: $(ECO1)/6_final.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(CELL_LEFS) $(ROUTED_VIEWS)/gec_slice.lef' IMAGE_DEF=$< \
	  IMAGE_PNG=$(ECO1)/gec_top_eco1_routed.png \
	  $(OPENROAD) -exit -no_init flow/gec_top/image.tcl > $(ECO1)/eco/image.log 2>&1
	$(PYTHON) flow/gec_top_eco1/eco_picture.py --def $< --cells $(ECO1)/eco/cells.tsv --lefs $(CELL_LEFS) \
	  --area $(ECO1_AREA) --scale 8 --out $(ECO1)/eco/eco_area.svg
	convert $(ECO1)/eco/eco_area.svg $(ECO1)/gec_top_eco1_area.png
