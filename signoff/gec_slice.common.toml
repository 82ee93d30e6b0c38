[vars]
build = "build"
sram_power_view = "build/sram/fakeregfile_128x64_no_power.lib"

[files]
synth = "$build/gec_slice/1_synth.v"
def = "$build/gec_slice/6_final.def"
gds = "$build/gec_slice/6_final.gds"

# PORT BUDGETS
# Derived for all eight sites in the integration notes
[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [-0.02, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [-0.05, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.02, 0.45]
output_ns = [-0.05, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In shift only the maxima widen: the minima stay those of func.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.02, 5.0]
output_ns = [-0.05, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$sram_power_view", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

# POWER
# The typical view above has no internal or leakage power, so each SRAM counts
# only the specification's 2 mW.
[power]
workload = "test=workload"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by clock branch and location after placement"

# FAULTS
# The partition's bench runs through the top's testbench, in every copy.
# Same-row forwarding ignores the stage 3 hit in the SRAM select
[[fault]]
patch = "tests/faults/forward_stage3_hit.patch"
fails = "bench"
