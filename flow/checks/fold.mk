# FOLDED RTL
# The RTL of rtl/ against release 1.3's sources, release 1.2's frozen RTL with
# the DROP_INFO patch applied, both taken from the release commit. With
# FOLD_FAULT=1, or an empty FOLD_REFERENCE_PATCH, the reference is release
# 1.2's RTL as it stands, and the target passes only where the checker finds
# the difference (exit 1).
FOLD = build/fold
FOLD_RELEASE = 927d704
FOLD_CANDIDATE ?= rtl
FOLD_FAULT ?= 0
ifeq ($(FOLD_FAULT),1)
FOLD_REFERENCE_PATCH =
endif
FOLD_REFERENCE_PATCH ?= eco/drop_info_rtl.patch
FOLD_REFERENCE = $(FOLD)/$(if $(FOLD_REFERENCE_PATCH),release_1_3,release_1_2)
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
	$(if $(FOLD_REFERENCE_PATCH),cd $(FOLD_REFERENCE) && patch -p1 --no-backup-if-mismatch < $(FOLD_REFERENCE_PATCH))
	@echo 'Equivalence of $(FOLD_CANDIDATE) against $(FOLD_REFERENCE) in $(FOLD_WORK)'
	@status=0; \
	$(FOLD_SETTINGS) tools/fold_equivalence.sh $(FOLD_WORK) gec_top $(FOLD_REFERENCE)/rtl $(FOLD_CANDIDATE) \
	  > $(FOLD_WORK).log 2>&1 || status=$$?; \
	tail -2 $(FOLD_WORK).log; \
	if [ $$status -ne $(FOLD_EXPECTED) ]; then \
	  echo "Exit $$status, where $(FOLD_EXPECTED) was expected; see $(FOLD_WORK).log"; exit 1; \
	fi
