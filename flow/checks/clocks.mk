# CLOCK FIGURES
# The specification (Clocking, Release 1.2) bounds the partitions' mean
# insertion delay, the strip's mean clock arrival and each partition's offset
# from the strip in all eight sites. Sign-off times each level alone, so these
# come from the flat timing's clock arrivals, which make flat-gec_top writes.
CLOCK_INSERTION_MAX = 220
CLOCK_STRIP_MAX = 400
CLOCK_OFFSET_MAX = 20

# The chip balances its clocks to release 2.1's insertion delays, so the
# strip's mean core_clk arrival and the AHB registers' mean hclk arrival stay
# within 10 ps of them, at SS and FF: 303.3 and 203.3 ps, 94.8 and 55.2 ps
# (release 2.1's routed top, measured in run r26). CLOCK_FAULT=1 checks
# against a strip 20 ps later, which must fail.
CLOCK_RELEASE_2_1 = 303.3 203.3 94.8 55.2
CLOCK_WINDOW = 10
CLOCK_FAULT ?= 0
CLOCK_REFERENCE = $(if $(filter 1,$(CLOCK_FAULT)),323.3 223.3 94.8 55.2,$(CLOCK_RELEASE_2_1))

.PHONY: clock-figures-gec_top
clock-figures-gec_top:
	$(call size_input,$(FLAT)/func_slow.txt)
	$(call size_input,$(FLAT)/func_fast.txt)
	$(PYTHON) scripts/clock_figures.py --slow $(FLAT)/func_slow.txt --fast $(FLAT)/func_fast.txt \
	  --insertion-max $(CLOCK_INSERTION_MAX) --strip-max $(CLOCK_STRIP_MAX) --offset-max $(CLOCK_OFFSET_MAX) \
	  --insertion $(CLOCK_REFERENCE) --insertion-window $(CLOCK_WINDOW)$(if $(filter 1,$(CLOCK_FAULT)), && exit 1 || test $$? -eq 1)
