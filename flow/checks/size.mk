# SIZE BY UNIT
# Cells of each level by unit at synthesis, from a run that keeps every
# module's borders, and by class as placed, from the final DEF against the
# signed-off synthesized netlist. Both read the signed-off build as it stands
# and never remake a stage of it, so a missing input stops the target.
SIZE = build/size
SIZE_SYNTH_FILES = tools/size_units.tcl tools/synth.tcl scripts/size_units.py
SIZE_COUNT = $(PYTHON) scripts/size_units.py
size_input = @test -f $(1) || { echo "$(1) is missing; build that stage first"; exit 1; }

# The flow's synthesis command, with the size script in place of its own.
synthesize_units = $(subst tools/synth.tcl,tools/size_units.tcl,$(call synthesize,$(1),$(2),$(3),$(4),$(5)))

.PHONY: size-gec_slice size-gec_top

# PARTITION
$(SIZE)/gec_slice/synth/gec_slice_paths.v: $(SLICE_RTL) $(RTL_HEADERS) $(SLICE_SDC) $(SIZE_SYNTH_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synthesize_units,gec_slice,$(@D),$(SLICE_RTL),GEC_MAC_COLUMNS=$(MAC_COLUMNS),$(SLICE_SDC))

size-gec_slice: $(SIZE)/gec_slice/synth/gec_slice_paths.v
	$(call size_input,$(SLICE)/1_synth.v)
	$(call size_input,$(SLICE)/6_final.def)
	$(SIZE_COUNT) units --level gec_slice --netlist $< --cells $(<D)/cells.txt \
	  --flat $(SLICE)/1_synth.v --out $(SIZE)/gec_slice/units.txt
	$(SIZE_COUNT) classes --level gec_slice --netlist $(SLICE)/1_synth.v --def $(SLICE)/6_final.def \
	  --out $(SIZE)/gec_slice/classes.txt

# TOP
# The partitions are cells of the timing view that the signed-off synthesis read.
$(SIZE)/gec_top/synth/gec_top_paths.v: private SLOW_LIBS += $(SIZE)/gec_top/synth/gec_slice_slow.lib
$(SIZE)/gec_top/synth/gec_top_paths.v: $(TOP_RTL) $(RTL_HEADERS) $(TOP_SDC) $(SIZE_SYNTH_FILES)
	$(call size_input,$(TOP)/synth/gec_slice_slow.lib)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(TOP)/synth/gec_slice_slow.lib $(@D)/
	$(call synthesize_units,gec_top,$(@D),$(TOP_RTL),GEC_MAC_COLUMNS=$(MAC_COLUMNS),$(TOP_SDC))

size-gec_top: $(SIZE)/gec_top/synth/gec_top_paths.v
	$(call size_input,$(TOP)/1_synth.v)
	$(call size_input,$(TOP)/6_final.def)
	$(SIZE_COUNT) units --level gec_top --netlist $< --cells $(<D)/cells.txt \
	  --flat $(TOP)/1_synth.v --out $(SIZE)/gec_top/units.txt
	$(SIZE_COUNT) classes --level gec_top --netlist $(TOP)/1_synth.v --def $(TOP)/6_final.def \
	  --out $(SIZE)/gec_top/classes.txt

# HOLD BUFFERS
# The specification (Planned size, Release 1.1, and Release 2.0) bounds the
# hold buffers that each level places, as the class table counts them. The
# top's bound is half of release 1.3's 2,072, for the early first stage.
# Sign-off does not measure this figure, so make signoff holds the routed
# design to it here.
HOLD_BUFFERS_gec_slice = 700
HOLD_BUFFERS_gec_top = 1036

.PHONY: hold-buffers-gec_slice hold-buffers-gec_top
hold-buffers-gec_slice hold-buffers-gec_top: hold-buffers-%:
	$(call size_input,build/$*/1_synth.v)
	$(call size_input,build/$*/6_final.def)
	mkdir -p $(SIZE)/$*
	$(SIZE_COUNT) classes --level $* --netlist build/$*/1_synth.v --def build/$*/6_final.def \
	  --out $(SIZE)/$*/classes.txt > /dev/null
	$(SIZE_COUNT) limit --level $* --classes $(SIZE)/$*/classes.txt --label "Hold buffers" --max $(HOLD_BUFFERS_$*)

# SLVT SHARE
# At most 35% of the standard cells of each level's final layout are SLVT
# (the floorplan rules check counts the placed cells). SLVT_MAX=0.10 fails on
# the 1.2 GHz top, whose share is about 12%.
SLVT_MAX ?= 0.35

.PHONY: slvt-gec_slice slvt-gec_top
slvt-gec_slice: $(SLICE)/6_final.def
	$(PYTHON) flow/checks/slvt_share.py --def $< --max $(SLVT_MAX)

slvt-gec_top: $(TOP)/6_final.def
	$(PYTHON) flow/checks/slvt_share.py --def $< --max $(SLVT_MAX)
