# TOP EQUIVALENCE
# The top's final netlist against the RTL, with the partitions as the cells of
# their slow view, both clocks. Two multiplexers of the reference, written
# from case statements, hold x for a select that no arm names.
# TOP_EQ_FAULT=1 proves the same netlist against release 2.0's RTL, taken from
# release 2.1's commit, and passes only where the checker finds the
# difference (exit 1).
TOP_EQ_FAULT ?= 0
TOP_EQ_OLD = $(TOP)/release_2_0_rtl
TOP_EQ_RTL = $(if $(filter 1,$(TOP_EQ_FAULT)),$(addprefix $(TOP_EQ_OLD)/,$(TOP_RTL)),$(TOP_RTL))
TOP_EQ_INCLUDES = $(if $(filter 1,$(TOP_EQ_FAULT)),$(TOP_EQ_OLD)/rtl,rtl)
TOP_EQ_WORK = $(TOP)/equivalence$(if $(filter 1,$(TOP_EQ_FAULT)),_release_2_0)
TOP_EQ_EXPECTED = $(if $(filter 1,$(TOP_EQ_FAULT)),1,0)

.PHONY: equivalence-gec_top
equivalence-gec_top: private SLOW_LIBS += $(shell realpath -m $(TOP)/synth/gec_slice_slow.lib)
equivalence-gec_top: private RTL_INCLUDES = $(TOP_EQ_INCLUDES)
equivalence-gec_top: export EQ_CONTROL_RULE = off
equivalence-gec_top: export EQ_GOLDEN_X = dont_care
equivalence-gec_top: $(TOP)/6_final.def $(TOP)/synth/gec_top.v
	$(if $(filter 1,$(TOP_EQ_FAULT)),rm -rf $(TOP_EQ_OLD) && mkdir -p $(TOP_EQ_OLD) && git archive 3d6439d rtl | tar -x -C $(TOP_EQ_OLD))
	@status=0; \
	$(subst @echo,echo,$(call equivalence,$(TOP_EQ_WORK),gec_top,$(TOP)/6_final.v,$(TOP)/synth/stages,$(TOP_EQ_RTL),GEC_MAC_COLUMNS=$(MAC_COLUMNS),core_clk hclk)) \
	  || status=$$?; \
	tail -2 $(TOP_EQ_WORK).log; \
	if [ $$status -ne $(TOP_EQ_EXPECTED) ]; then \
	  echo "FAIL  exit $$status, where $(TOP_EQ_EXPECTED) was expected; see $(TOP_EQ_WORK).log"; exit 1; \
	fi; \
	echo "PASS  equivalence of the top's final netlist, exit $$status as expected"
