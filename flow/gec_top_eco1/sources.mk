# ECO 1: DROP_INFO
# The frozen RTL, testbench and model are copied under build/ and patched
# there, so that rtl/ and tb/ stay as locked and make still rebuilds release
# 1.2's databases from them.
ECO1 = build/gec_top_eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_ORIGINALS = $(wildcard rtl/* tb/*.sv tb/models/* tb/netlist/* model/*.py tests/cases/*)

$(eval $(call content_stamp,$(ECO1)/stamps/sources.sha,$(ECO1_ORIGINALS) $(ECO1_PATCHES),))

$(ECO1_SRC)/patched: $(ECO1)/stamps/sources.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; done
	touch $@

.PHONY: sources-gec_top_eco1
sources-gec_top_eco1: $(ECO1_SRC)/patched

# The patched reference model and its tests, with the committed test cases.
.PHONY: model-test-gec_top_eco1
model-test-gec_top_eco1: $(ECO1_SRC)/patched
	cd $(ECO1_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/

# The bench, its coverage and its mutants on the patched RTL, as continuous
# integration runs them.
.PHONY: bench-gec_top_eco1
bench-gec_top_eco1: $(ECO1_SRC)/patched $(SIGNOFF_VIEWS)
	$(SIGNOFF) run signoff/gec_top_eco1.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/gec_top_eco1.bench
