# CLOCK FIGURES
# The specification (Clocking, Release 1.2) bounds the partitions' mean
# insertion delay, the strip's mean clock arrival and each partition's offset
# from the strip in all eight sites. Sign-off times each level alone, so these
# come from the flat timing's clock arrivals, which make flat-gec_top writes.
CLOCK_INSERTION_MAX = 220
CLOCK_STRIP_MAX = 400
CLOCK_OFFSET_MAX = 20

.PHONY: clock-figures-gec_top
clock-figures-gec_top:
	$(call size_input,$(FLAT)/func_slow.txt)
	$(call size_input,$(FLAT)/func_fast.txt)
	$(PYTHON) scripts/clock_figures.py --slow $(FLAT)/func_slow.txt --fast $(FLAT)/func_fast.txt \
	  --insertion-max $(CLOCK_INSERTION_MAX) --strip-max $(CLOCK_STRIP_MAX) --offset-max $(CLOCK_OFFSET_MAX)
