# PARTITION OF RELEASE 1.2
# The partition's database, GDS and views, as this build made them, must be
# byte for byte those of release 1.2's build (run r19), whose digests are the
# committed manifest. The GDS dates count as zero. PARTITION_FAULT=1 changes
# one byte of a copy of the first file, which must fail.
PARTITION_MANIFEST = tests/cases/release_1_2_partition.sha256
PARTITION_FAULT ?= 0
PARTITION_FILES = $(SLICE_RESULTS)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.gds \
  $(SLICE_RESULTS)/6_final.spef $(addprefix $(SLICE)/abstract/gec_slice,.lef _slow.lib _typical.lib _fast.lib) \
  $(addprefix $(ROUTED_VIEWS)/gec_slice,.lef .gds .v .spef _slow.lib _typical.lib _fast.lib \
    _insertion.tsv _tree_slow.lib _tree_fast.lib _budget_slow.lib)

.PHONY: partition-release-gec_slice partition-manifest-gec_slice
partition-release-gec_slice:
	$(PYTHON) flow/checks/partition_release.py --manifest $(PARTITION_MANIFEST) \
	  $(if $(filter 1,$(PARTITION_FAULT)),--fault) $(PARTITION_FILES)

# Writes the manifest from the files of this build, once, from release 1.2's.
partition-manifest-gec_slice:
	$(PYTHON) flow/checks/partition_release.py --manifest $(PARTITION_MANIFEST) --write $(PARTITION_FILES)
