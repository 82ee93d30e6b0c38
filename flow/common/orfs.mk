# PLATFORM
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# SRAM VIEWS
export ADDITIONAL_LEFS += $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS += $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# SPARE CELLS
# One cluster gives a fix a scan flop and eleven gates (specification,
# Release 2.0). Each level sets its own reach and minimum share.
export SPARE_CLUSTER = flop:SDFHx1_ASAP7_75t_R:1 inv:INVx2_ASAP7_75t_R:2 buf:BUFx2_ASAP7_75t_R:1 nand:NAND2x1_ASAP7_75t_R:2 nor:NOR2x1_ASAP7_75t_R:2 and_or:AO21x1_ASAP7_75t_R:1 or_and:OA21x2_ASAP7_75t_R:1 xor:XOR2x2_ASAP7_75t_R:1 mux:AO22x1_ASAP7_75t_R:1
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_CLOCK = core_clk

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
