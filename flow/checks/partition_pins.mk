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
