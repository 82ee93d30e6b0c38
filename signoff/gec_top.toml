include = "signoff/gec_top.limits.toml"
design = "designs/gec_top.json"

[vars]
sram_power_view = "build/sram/fakeregfile_128x64_no_power.lib"

[files]
synth = "build/gec_top/1_synth.v"
def = "build/gec_top/6_final.def"
gds = "build/gec_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gec_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/gec_top.sdc"]
vars = { SDC_MODE = "shift" }

# MACROS
[[macro]]
name = "gec_slice"
lef = "build/gec_slice/abstract/gec_slice.lef"
gds = "build/gec_slice/6_final.gds"
lib = { slow = "build/gec_slice/abstract/gec_slice_slow.lib", typical = "build/gec_slice/abstract/gec_slice_typical.lib", fast = "build/gec_slice/abstract/gec_slice_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$sram_power_view", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

# POWER
[power]
workload = "test=workload"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
reason = "asynchronous pins, each taken into its clock domain by a two-stage gec_sync, and core_rst_n also into hclk as the core-in-reset flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_request"]
reason = "register bridge request, synchronized into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.bridge_ack"]
reason = "register bridge acknowledge, synchronized into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_address", "u_ahb_slave.bridge_mask", "u_ahb_slave.bridge_write", "u_ahb_slave.bridge_wdata"]
reason = "held bus, loaded only as the request rises and read by the core only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.bridge_rdata"]
reason = "held read data, loaded with the acknowledge and taken by the AHB side only once the synchronized acknowledge is seen"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "AHB-Lite burst and protection signals carry nothing the slave needs, since a burst is taken as single accesses"
