# HOLD GAP TO SIGN-OFF
# The hold slack of every endpoint near the margin as the flow's repairs time
# it (both corners in one session, flow mode, own extraction), against the
# slack that sign-off read at the same corner in either mode. A diagnostic for
# the run records, not a check. It reads a finished build and never remakes a
# stage of it, so a missing input stops the target.
# HOLD_GAP_DATABASE, HOLD_GAP_SIGNOFF and HOLD_GAP_VIEWS may name another
# build's files, and HOLD_GAP_OUT another folder.
HOLD_GAP_DATABASE ?= $(HOLD_GAP_RESULTS_$*)/6_final.odb
HOLD_GAP_SIGNOFF ?= build/signoff/$*
HOLD_GAP_OUT ?= build/hold_gap/$*
HOLD_GAP_VIEWS ?= $(ROUTED_VIEWS)
HOLD_GAP_RESULTS_gec_slice = $(SLICE_RESULTS)
HOLD_GAP_RESULTS_gec_top = $(BACKEND_RESULTS)
HOLD_GAP_SESSION_gec_slice = $(STAGE_SESSION)
HOLD_GAP_SESSION_gec_top = $(TOP_STAGE_SESSION)
HOLD_GAP_INPUTS_gec_top = $(HOLD_GAP_VIEWS)

# MARGINS
# The ECOs repair to 4.5 ps (partition) and 5.5 ps (top), and the stages to
# 3 ps and 4 ps. The window is taken from the ECO's margin, the last repair.
HOLD_GAP_MARGIN_gec_slice ?= 4.5
HOLD_GAP_MARGIN_gec_top ?= 5.5
HOLD_GAP_MARGIN ?= $(HOLD_GAP_MARGIN_$*)
HOLD_GAP_BELOW ?= $(shell awk 'BEGIN { print $(HOLD_GAP_MARGIN) + 10 }')

# The session sets SDC_MODE to flow, because a mode left in the caller's
# environment would time that mode alone.
.PHONY: hold-gap-gec_slice hold-gap-gec_top
hold-gap-gec_top: ROUTED_VIEWS := $(HOLD_GAP_VIEWS)
hold-gap-gec_slice hold-gap-gec_top: hold-gap-%:
	$(call size_input,$(HOLD_GAP_DATABASE))
	@for input in $(HOLD_GAP_INPUTS_$*) $(foreach mode,func shift,$(foreach corner,SS FF, \
	    $(HOLD_GAP_SIGNOFF)/timing/$(mode)/$(corner)/sta.tsv)); do \
	  test -e $$input || { echo "$$input is missing; build that stage first"; exit 1; }; \
	done
	mkdir -p $(HOLD_GAP_OUT)
	rm -f $(HOLD_GAP_OUT)/flow.spef $(HOLD_GAP_OUT)/flow_hold.tsv $(HOLD_GAP_OUT)/hold_gap.txt $(HOLD_GAP_OUT)/hold_gap.tsv
	@$(HOLD_GAP_SESSION_$*) STAGE_DB=$(HOLD_GAP_DATABASE) SDC_MODE=flow HOLD_GAP_BELOW=$(HOLD_GAP_BELOW) \
	  HOLD_GAP_OUT=$(HOLD_GAP_OUT) $(call router_session,flow/checks/hold_gap.tcl) > $(HOLD_GAP_OUT)/flow.log 2>&1 \
	  || { tail -20 $(HOLD_GAP_OUT)/flow.log; exit 1; }
	$(PYTHON) scripts/hold_gap.py --level $* --flow $(HOLD_GAP_OUT)/flow_hold.tsv --signoff $(HOLD_GAP_SIGNOFF) \
	  --margin $(HOLD_GAP_MARGIN) --below $(HOLD_GAP_BELOW) --report $(HOLD_GAP_OUT)/hold_gap.txt \
	  --table $(HOLD_GAP_OUT)/hold_gap.tsv
