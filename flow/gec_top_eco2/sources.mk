# ECO 2: DROP_INFO.MULTIPLE AND REVISION 0x03
# The base RTL, testbench and model are copied under build/ and patched there,
# so that rtl/ and tb/ stay as release 2.0 has them and make still rebuilds
# its databases from them.
ECO2 = build/gec_top_eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = $(sort $(wildcard eco/*.patch))
ECO2_ORIGINALS = $(wildcard rtl/* tb/*.sv tb/models/* tb/netlist/* model/*.py tests/cases/*)

$(eval $(call content_stamp,$(ECO2)/stamps/sources.sha,$(ECO2_ORIGINALS) $(ECO2_PATCHES),))

$(ECO2_SRC)/patched: $(ECO2)/stamps/sources.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests
	cp -r rtl tb model $(ECO2_SRC)/
	cp -r tests/cases $(ECO2_SRC)/tests/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; done
	touch $@

.PHONY: sources-gec_top_eco2 model-test-gec_top_eco2 bench-gec_top_eco2
sources-gec_top_eco2: $(ECO2_SRC)/patched

# The patched reference model and its tests, with the committed test cases.
model-test-gec_top_eco2: $(ECO2_SRC)/patched
	cd $(ECO2_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/

# The bench, its coverage and its mutants on the patched RTL.
bench-gec_top_eco2: $(ECO2_SRC)/patched $(SIGNOFF_VIEWS)
	$(SIGNOFF) run signoff/gec_top_eco2.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/gec_top_eco2.bench

# The bench on the patched RTL, as continuous integration runs it.
.PHONY: ci-gec_top_eco2
ci-gec_top_eco2: $(ECO2_SRC)/patched $(SIGNOFF_VIEWS)
	$(SIGNOFF) run signoff/gec_top_eco2.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/gec_top_eco2.ci
