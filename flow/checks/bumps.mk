# BUMP LIST
# The package's bump list, written from the bump table that the top's back
# end placement lays out and that sign-off's feed points come from.
HANDOFF = build/handoff

.PHONY: bump-list-gec_top

$(HANDOFF)/gec_top/bumps.csv: $(BACKEND)/placed/gec_top.def scripts/bump_list.py
	mkdir -p $(@D)
	$(PYTHON) scripts/bump_list.py --table $(BACKEND)/placed/bumps.tsv --pad $(BUMP_PAD) \
	  --target bump-list-gec_top --out $@

bump-list-gec_top: $(HANDOFF)/gec_top/bumps.csv
