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

# PARTITION IDENTITY
# Release 2.1 leaves the partition exactly as release 2.0 has it. Its final
# DEF, netlist and database, and its GDS with the stream dates zeroed, are
# compared with digests written by the same script from release 2.0's
# release build (run r22). IDENTITY_FAULT=1 compares the top's GDS in place of
# the partition's, which must fail.
IDENTITY_REFERENCE = tests/cases/release_2_0_partition.sha256
IDENTITY_FAULT ?= 0
IDENTITY_GDS = $(if $(filter 1,$(IDENTITY_FAULT)),$(TOP)/6_final.gds,$(SLICE)/6_final.gds)
IDENTITY_FILES = def=$(SLICE)/6_final.def netlist=$(SLICE)/6_final.v database=$(SLICE_RESULTS)/6_final.odb \
  gds=$(IDENTITY_GDS)

.PHONY: partition-identity-gec_slice
partition-identity-gec_slice: $(SLICE)/6_final.gds
ifeq ($(IDENTITY_FAULT),1)
	! $(PYTHON) flow/checks/partition_identity.py --files $(IDENTITY_FILES) --reference $(IDENTITY_REFERENCE)
else
	$(PYTHON) flow/checks/partition_identity.py --files $(IDENTITY_FILES) --reference $(IDENTITY_REFERENCE)
endif
