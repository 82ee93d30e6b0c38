# ECO 2 ON RELEASE 2.0'S ROUTED TOP
# Metal only: spare cells that release 2.0 placed are joined to the design by
# script, and only the nets that change are routed again. The patched RTL is
# synthesized as the top was, for the equivalence checks. The final step and
# the GDS follow as for the top.
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(TOP_RTL))
ECO2_RESULTS = $(ECO2)/flow/results/asap7/gec_top/base
ECO2_FILES = flow/gec_top_eco2/eco.tcl flow/common/stage_load.tcl flow/common/scan.tcl

.PHONY: synth-gec_top_eco2 eco-gec_top_eco2 final-gec_top_eco2 gds-gec_top_eco2

# SYNTHESIS
$(eval $(call content_stamp,$(ECO2)/stamps/synth.sha,$(ECO2_SRC)/patched $(ECO2_RTL) tools/synth.tcl $(TOP_SDC) $(PLACED_VIEWS)/gec_slice_slow.lib,$(MAC_COLUMNS) $(DONT_USE) $(SLOW_LIBS) $(TOOL_VERSIONS)))
$(ECO2)/stamps/synth.sha: $(ECO2_SRC)/patched $(PLACED_VIEWS)/gec_slice.lef

$(ECO2)/synth/gec_top.v: private SLOW_LIBS += $(ECO2)/synth/gec_slice_slow.lib
$(ECO2)/synth/gec_top.v: private RTL_INCLUDES = $(ECO2_SRC)/rtl
$(ECO2)/synth/gec_top.v: $(ECO2)/stamps/synth.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(PLACED_VIEWS)/gec_slice_slow.lib $(@D)/
	$(call synthesize,gec_top,$(@D),$(ECO2_RTL),GEC_MAC_COLUMNS=$(MAC_COLUMNS),$(TOP_SDC))
	grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt
	cp $@ $(ECO2)/1_synth.v

synth-gec_top_eco2: $(ECO2)/synth/gec_top.v

# ECO
# The stage starts from release 2.0's final database and writes its result
# under the name that the final step reads.
$(eval $(call content_stamp,$(ECO2)/stamps/eco.sha,$(BACKEND_RESULTS)/6_final.odb $(BACKEND)/placed/scan_chains.txt $(ECO2_FILES) $(ROUTED_TIMING_VIEWS),$(TOOL_VERSIONS)))
$(ECO2)/stamps/eco.sha: $(BACKEND_RESULTS)/6_final.odb

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2)/stamps/eco.sha
	rm -rf $(ECO2)/flow $(ECO2)/eco
	mkdir -p $(ECO2_RESULTS) $(ECO2)/eco
	@$(TOP_STAGE_SESSION) STAGE_DB=$(BACKEND_RESULTS)/6_final.odb ECO_DB=$@ ECO_DRC=$(ECO2)/eco/drc.rpt \
	  ECO_CHAINS_IN=$(BACKEND)/placed/scan_chains.txt ECO_CHAINS_OUT=$(ECO2)/eco/scan_chains.txt \
	  ECO_SPARES_USED=$(ECO2)/eco/spares_used.txt ECO_NETS=$(ECO2)/eco/nets.txt \
	  $(call router_session,flow/gec_top_eco2/eco.tcl) > $(ECO2)/eco/eco.log 2>&1 || { tail -20 $(ECO2)/eco/eco.log; exit 1; }
	cp $(BACKEND_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	cp $(BACKEND_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	grep '^ECO' $(ECO2)/eco/eco.log | grep -v '^ECO join' > $(ECO2)/eco/summary.txt
	$(call route_summary,drt,$(ECO2)/eco/eco.log) >> $(ECO2)/eco/summary.txt
	cat $(ECO2)/eco/summary.txt

eco-gec_top_eco2: $(ECO2_RESULTS)/6_1_fill.odb

# FINAL DATABASE, DEF, NETLIST, PARASITICS AND GDS
$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_1_fill.odb $(TOP_FINAL_FILES) flow/common/orfs.mk
	$(call layout_flow,$(TOP_CONFIG),$(ECO2)/flow,$(TOP_SDC),$(ROUTED_SETTINGS) do-6_final.sdc do-6_report) \
	  > $(ECO2)/eco/final.log 2>&1 || { tail -20 $(ECO2)/eco/final.log; exit 1; }
	$(call flow_log_check,$(ECO2)/flow/logs)

$(ECO2)/6_final.def: $(ECO2_RESULTS)/6_final.odb
	rm -rf $(ECO2)/spef
	mkdir -p $(ECO2)/spef
	cp $(ECO2_RESULTS)/6_final.v $(ECO2)/6_final.v
	cp $(ECO2_RESULTS)/6_final.spef $(ECO2)/spef/gec_top_slow.spef
	cp $(ECO2_RESULTS)/6_final.spef $(ECO2)/spef/gec_top_fast.spef
	cp $(ECO2)/eco/scan_chains.txt $(ECO2)/scan_chains.txt
	cp $(ECO2_RESULTS)/6_final.def $@

final-gec_top_eco2: $(ECO2)/6_final.def

$(ECO2)/6_final.gds: $(ECO2)/6_final.def
	$(call layout_flow,$(TOP_CONFIG),$(ECO2)/flow,$(TOP_SDC),$(ROUTED_SETTINGS) do-gds) \
	  > $(ECO2)/eco/gds.log 2>&1 || { tail -20 $(ECO2)/eco/gds.log; exit 1; }
	cp $(ECO2_RESULTS)/6_final.gds $@

gds-gec_top_eco2: $(ECO2)/6_final.gds

# PICTURES
# The routed ECO'd top, and the register block's part of the strip with the
# used spares drawn over the rest (gates red, flops blue, free spares green),
# the changed nets' new wires coloured by layer (M2 orange, M3 magenta, M4
# teal) and their kept wires grey.
ECO2_AREA = 135 0 230 28

.PHONY: picture-gec_top_eco2
picture-gec_top_eco2: $(ECO2)/6_final.def
	$(PYTHON) flow/gec_top_eco2/eco_picture.py --def $< --start $(TOP)/6_final.def --used $(ECO2)/eco/spares_used.txt --nets $(ECO2)/eco/nets.txt \
	  --lefs $(CELL_LEFS) --area $(ECO2_AREA) --scale 10 --out $(ECO2)/eco/eco_area.svg
	convert $(ECO2)/eco/eco_area.svg -colors 64 doc/images/gec_top_eco2_area.png
