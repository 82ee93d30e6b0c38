FLOW_HOME ?= /opt/orfs/flow
PLATFORM_FOLDER = $(FLOW_HOME)/platforms/asap7
LIB_FOLDER = $(PLATFORM_FOLDER)/lib/NLDM
LEF_FOLDER = $(PLATFORM_FOLDER)/lef

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin and the set-reset flop has none
# either, so none of them may be mapped. The scan flops and clock gates are
# placed by the scan swap and the RTL.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
THRESHOLDS = RVT LVT SLVT
SRAM_NAME = fakeregfile_128x64

# SLOW CORNER
# The SRAM view comes last, because the first library sets the time unit.
slow_libs = $(LIB_FOLDER)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_FOLDER)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(LIB_FOLDER)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_FOLDER)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
            $(LIB_FOLDER)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SLOW_LIBS = $(foreach vt,$(THRESHOLDS),$(call slow_libs,$(vt))) $(LIB_FOLDER)/$(SRAM_NAME).lib

# LAYOUT VIEWS
CELL_LEFS = $(LEF_FOLDER)/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(LEF_FOLDER)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(LEF_FOLDER)/$(SRAM_NAME).lef
