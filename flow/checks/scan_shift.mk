# SCAN SHIFT
# Random data is shifted through every chain of a routed netlist at once, and
# each scan output must give back what its input took, exactly a chain length
# of its own clock's cycles earlier. SCAN_FAULT=1 runs the partition's check
# on a copy of its netlist in which two flops of chain 0 have their SI nets
# swapped, which must fail.
SCAN_FOLDER = build/scan
SCAN_SEED ?= 1
SCAN_FAULT ?= 0
SCAN_CELL_MODELS = $(sort $(wildcard $(PLATFORM_FOLDER)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
SCAN_SLICE_REPORT = $(SLICE)/placed/scan_chains.txt
SCAN_TOP_REPORT = $(TOP)/backend/placed/scan_chains.txt

# $(call scan_shift,out folder,defines,chain table,netlists)
scan_shift = SCAN_CELL_MODELS='$(SCAN_CELL_MODELS)' SCAN_THREADS=$(THREADS) \
  tools/scan_shift.sh $(1) '$(2)' $(SCAN_SEED) $(3) $(4)

.PHONY: scan-gec_slice scan-gec_top

ifeq ($(SCAN_FAULT),1)
SCAN_SLICE = $(SCAN_FOLDER)/gec_slice_fault
SCAN_SLICE_NETLIST = $(SCAN_SLICE)/gec_slice.v
else
SCAN_SLICE = $(SCAN_FOLDER)/gec_slice
SCAN_SLICE_NETLIST = $(SLICE)/6_final.v
endif

scan-gec_slice: $(SLICE)/6_final.def
	rm -rf $(SCAN_SLICE)
	mkdir -p $(SCAN_SLICE)
	$(if $(filter 1,$(SCAN_FAULT)),$(PYTHON) flow/checks/scan_fault.py --netlist $(SLICE)/6_final.v \
	  --report $(SCAN_SLICE_REPORT) --chain 0 --positions 100 300 --out $(SCAN_SLICE_NETLIST))
	$(PYTHON) flow/checks/scan_chains.py --design gec_slice --netlist $(SCAN_SLICE_NETLIST) \
	  --report $(SCAN_SLICE_REPORT) --out $(SCAN_SLICE)/chains.txt
	@$(call scan_shift,$(SCAN_SLICE),,$(SCAN_SLICE)/chains.txt,$(SCAN_SLICE_NETLIST))

# Chains 0 to 31 are the partitions' own, brought out at scan_in[4k+3:4k] of
# u_slice(k), so the top's table takes them from the partition's report.
scan-gec_top: $(TOP)/6_final.def $(ROUTED_VIEWS)/gec_slice.lef
	rm -rf $(SCAN_FOLDER)/gec_top
	mkdir -p $(SCAN_FOLDER)/gec_top
	$(PYTHON) flow/checks/scan_chains.py --design gec_top --netlist $(TOP)/6_final.v --report $(SCAN_TOP_REPORT) \
	  --partition gec_slice --partition-netlist $(ROUTED_VIEWS)/gec_slice.v --partition-report $(SCAN_SLICE_REPORT) \
	  --partitions 8 --out $(SCAN_FOLDER)/gec_top/chains.txt
	@$(call scan_shift,$(SCAN_FOLDER)/gec_top,GEC_SCAN_TOP,$(SCAN_FOLDER)/gec_top/chains.txt,$(ROUTED_VIEWS)/gec_slice.v $(TOP)/6_final.v)
