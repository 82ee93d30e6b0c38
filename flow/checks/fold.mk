# FOLDED RTL
# The fold's RTL, taken from the fold's commit, against release 2.1's
# sources, release 2.0's frozen RTL with the MULTIPLE patch applied, both
# taken from the release commit. With FOLD_FAULT=1, or an empty
# FOLD_REFERENCE_PATCH, the reference is release 2.0's RTL as it stands, and
# the target passes only where the checker finds the difference (exit 1).
# Later changes for timing are proved against the fold, or by the bench and
# its mutants where registers differ (specification, Release 3.0).
FOLD = build/fold
FOLD_RELEASE = 3d6439d
FOLD_COMMIT = e0f1d35
FOLD_CANDIDATE ?= $(FOLD)/folded/rtl
FOLD_FAULT ?= 0
ifeq ($(FOLD_FAULT),1)
FOLD_REFERENCE_PATCH =
endif
FOLD_REFERENCE_PATCH ?= eco/multiple_rtl.patch
FOLD_REFERENCE = $(FOLD)/$(if $(FOLD_REFERENCE_PATCH),release_2_1,release_2_0)
FOLD_WORK = $(FOLD)/equivalence_$(notdir $(FOLD_REFERENCE))
FOLD_EXPECTED = $(if $(FOLD_REFERENCE_PATCH),0,1)

# Both clocks are listed and the control rule is off, because the checker's
# rule takes one clock. Two multiplexers of the reference, written from case
# statements, hold x for a select that no arm names.
FOLD_SETTINGS = EQ_LIBS='$(SLOW_LIBS)' EQ_DEFINES=GEC_MAC_COLUMNS=$(MAC_COLUMNS) EQ_CLOCKS='core_clk hclk' \
  EQ_DONT_USE='$(DONT_USE)' EQ_CONTROL_RULE=off EQ_GOLDEN_X=dont_care EQ_WALL_S=900 EQ_THREADS=$(THREADS)

.PHONY: fold-equivalence
fold-equivalence:
	rm -rf $(FOLD_REFERENCE) $(FOLD_WORK) $(FOLD_WORK).log
	mkdir -p $(FOLD_REFERENCE)
	git archive $(FOLD_RELEASE) rtl eco | tar -x -C $(FOLD_REFERENCE)
	rm -rf $(FOLD)/folded
	mkdir -p $(FOLD)/folded
	git archive $(FOLD_COMMIT) rtl | tar -x -C $(FOLD)/folded
	$(if $(FOLD_REFERENCE_PATCH),cd $(FOLD_REFERENCE) && patch -p1 --no-backup-if-mismatch < $(FOLD_REFERENCE_PATCH))
	@echo 'Equivalence of $(FOLD_CANDIDATE) against $(FOLD_REFERENCE) in $(FOLD_WORK)'
	@status=0; \
	$(FOLD_SETTINGS) tools/fold_equivalence.sh $(FOLD_WORK) gec_top $(FOLD_REFERENCE)/rtl $(FOLD_CANDIDATE) \
	  > $(FOLD_WORK).log 2>&1 || status=$$?; \
	tail -2 $(FOLD_WORK).log; \
	if [ $$status -ne $(FOLD_EXPECTED) ]; then \
	  echo "Exit $$status, where $(FOLD_EXPECTED) was expected; see $(FOLD_WORK).log"; exit 1; \
	fi
