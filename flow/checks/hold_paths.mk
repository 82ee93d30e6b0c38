# HOLD PATHS OF THE TOP
# The worst hold endpoints of the routed top, by class, at SS and FF in both
# modes, on the parasitics of the last sign-off run of the top. A diagnostic
# for the run records, not a check.
# HOLD_DATABASE and HOLD_SPEF_DIR may name an earlier run's files instead.
HOLD_PATHS_OUT ?= $(TOP)/hold_paths
HOLD_DATABASE ?= $(BACKEND_RESULTS)/6_final.odb
HOLD_SPEF_DIR ?= build/signoff/gec_top/parasitics
HOLD_SESSION = HOLD_DB=$(HOLD_DATABASE) HOLD_SDC=$(TOP_SDC) HOLD_PATHS=3000 HOLD_COUNT=20

.PHONY: hold-paths-gec_top
hold-paths-gec_top: $(TOP)/6_final.def
	rm -rf $(HOLD_PATHS_OUT)
	mkdir -p $(HOLD_PATHS_OUT)
	@for run in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${run%%:*}; corner=$${run#*:}; \
	  if [ $$corner = SS ]; then libs='$(SLOW_LIBS) $(ROUTED_VIEWS)/gec_slice_slow.lib'; \
	  else libs='$(FAST_LIBS) $(ROUTED_VIEWS)/gec_slice_fast.lib'; fi; \
	  test -s $(HOLD_SPEF_DIR)/$$corner.spef || { echo "FAIL  no sign-off parasitics at $$corner"; exit 1; }; \
	  $(HOLD_SESSION) HOLD_LIBS="$$libs" HOLD_SPEF=$(HOLD_SPEF_DIR)/$$corner.spef SDC_MODE=$$mode \
	    HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_OUT=$(HOLD_PATHS_OUT)/$${mode}_$$corner.txt \
	    $(call router_session,flow/checks/hold_paths.tcl) > $(HOLD_PATHS_OUT)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(HOLD_PATHS_OUT)/$${mode}_$$corner.log; exit 1; }; \
	  cat $(HOLD_PATHS_OUT)/$${mode}_$$corner.txt; \
	done
