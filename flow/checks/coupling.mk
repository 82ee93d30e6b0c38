# COUPLING SHARE
# Coupling capacitance of the top's 20 longest signal nets, from the final DEF
# and the final parasitics. The release notes quote it, because the router's
# crosstalk cures are off and no crosstalk delay or noise analysis is run. It
# is a diagnostic and not a check. It reads the build as it stands and never
# remakes a stage, so a missing input stops the target.
COUPLING_DEF ?= $(TOP)/6_final.def
COUPLING_SPEF ?= $(TOP)/spef/gec_top_slow.spef
COUPLING_OUT ?= build/coupling/gec_top
coupling_input = @test -f $(1) || { echo "$(1) is missing; build that stage first"; exit 1; }

.PHONY: coupling-gec_top
coupling-gec_top:
	$(call coupling_input,$(COUPLING_DEF))
	$(call coupling_input,$(COUPLING_SPEF))
	$(PYTHON) scripts/coupling_share.py --def $(COUPLING_DEF) --spef $(COUPLING_SPEF) --out $(COUPLING_OUT)
