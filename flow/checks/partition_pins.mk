# PARTITION PINS
# The partition keeps release 1.3's outline, pins and pin order, so the top
# assembles it as before. The routed abstract is compared with a list written
# from release 1.3's abstract by the same script. PINS_FAULT=1 compares a copy
# of the abstract whose first pin shape lies 100 um east, which must fail.
PINS_REFERENCE = tests/cases/release_1_3_partition_pins.txt
PINS_FAULT ?= 0

.PHONY: partition-pins-gec_slice
partition-pins-gec_slice: $(SLICE)/abstract/gec_slice.lef
ifeq ($(PINS_FAULT),1)
	sed '0,/^ *RECT /s/RECT  */RECT  1/' $< > $(SLICE)/abstract/gec_slice_fault.lef
	! $(PYTHON) flow/checks/partition_pins.py --lef $(SLICE)/abstract/gec_slice_fault.lef --reference $(PINS_REFERENCE)
else
	$(PYTHON) flow/checks/partition_pins.py --lef $< --reference $(PINS_REFERENCE)
endif

# TOP PINS
# The top keeps release 2.1's outline, pins, pin order and bumps, so that the
# 1.2 GHz grade takes the same place in the chip. The final DEF and the bump
# table of the floorplan are compared with the list that the same script
# wrote from release 2.1's final DEF, which the pin placement also reads.
# TOP_PINS_FAULT=1 compares a copy of the DEF whose m_axis_tready pin lies
# 0.192 um east, which must fail.
TOP_PINS_REFERENCE = flow/gec_top/release_2_1_pins.txt
TOP_PINS_FAULT ?= 0

.PHONY: top-pins-gec_top
top-pins-gec_top: $(TOP)/6_final.def
ifeq ($(TOP_PINS_FAULT),1)
	awk '/^    - m_axis_tready /{moved = 1} moved && /PLACED|FIXED/ {$$4 = $$4 + 192; moved = 0} {print}' $< \
	  > $(TOP)/6_final_fault.def
	! $(PYTHON) flow/checks/top_pins.py --def $(TOP)/6_final_fault.def --bumps $(BACKEND)/placed/bumps.tsv \
	  --reference $(TOP_PINS_REFERENCE)
else
	$(PYTHON) flow/checks/top_pins.py --def $< --bumps $(BACKEND)/placed/bumps.tsv --reference $(TOP_PINS_REFERENCE)
endif
