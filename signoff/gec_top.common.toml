[vars]
build = "build"
sram_power_view = "build/sram/fakeregfile_128x64_no_power.lib"
slice_views = "build/gec_top/views/routed"

[files]
synth = "$build/gec_top/1_synth.v"
def = "$build/gec_top/6_final.def"
gds = "$build/gec_top/6_final.gds"

# SRAM
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$sram_power_view", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

# PORT REGISTERS CLOCKED APART
# The shard inputs' first stage hangs on early taps one delay stage ahead of
# the strip's other registers, so that its hold at a 0 ps minimum input delay
# needs few buffers (specification, Release 2.0). The clock-tree script keeps
# two kinds of input buffer register on the strip tap, and they are not
# listed: s_axis_tready's register, which drives an output port, and the four
# that decode more than FIRST_STAGE_DECODE_PORTS inputs (bit 10 of head_info
# and second_info, the malformed flag, and bit 5 of head_user and
# second_user, the reserved flag).
[[timing.offset]]
name = ["u_in_skid.head_data*", "u_in_skid.second_data*", "u_in_skid.head_row_select*",
  "u_in_skid.second_row_select*", "u_in_skid.head_valid*", "u_in_skid.second_valid*", "u_in_skid.close_hold*",
  "u_in_skid.head_info[0]*", "u_in_skid.head_info[1]*", "u_in_skid.head_info[2]*", "u_in_skid.head_info[3]*",
  "u_in_skid.head_info[4]*", "u_in_skid.head_info[5]*", "u_in_skid.head_info[6]*", "u_in_skid.head_info[7]*",
  "u_in_skid.head_info[8]*", "u_in_skid.head_info[9]*", "u_in_skid.head_info[11]*", "u_in_skid.head_info[12]*",
  "u_in_skid.head_info[13]*", "u_in_skid.head_info[14]*", "u_in_skid.head_info[15]*", "u_in_skid.second_info[0]*",
  "u_in_skid.second_info[1]*", "u_in_skid.second_info[2]*", "u_in_skid.second_info[3]*", "u_in_skid.second_info[4]*",
  "u_in_skid.second_info[5]*", "u_in_skid.second_info[6]*", "u_in_skid.second_info[7]*", "u_in_skid.second_info[8]*",
  "u_in_skid.second_info[9]*", "u_in_skid.second_info[11]*", "u_in_skid.second_info[12]*",
  "u_in_skid.second_info[13]*", "u_in_skid.second_info[14]*", "u_in_skid.second_info[15]*",
  "u_in_skid.head_user[0]*", "u_in_skid.head_user[1]*", "u_in_skid.head_user[2]*", "u_in_skid.head_user[3]*",
  "u_in_skid.head_user[4]*", "u_in_skid.second_user[0]*", "u_in_skid.second_user[1]*", "u_in_skid.second_user[2]*",
  "u_in_skid.second_user[3]*", "u_in_skid.second_user[4]*"]
reason = "the shard inputs' first stage is clocked early by design, for hold at a 0 ps minimum input delay"

# The output words and tag registers that the top's ECO stage clocks late
# are listed in signoff/gec_top.offsets.toml, which that stage writes.

# BENCH RUNS BEYOND THE TWELVE
# The design description holds twelve runs, the most that its bench may
# have. The runs added for release 3.1's top fixes are a second bench of the
# same testbench.
[[extra_bench]]
top = "gec_top_tb"
files = ["tb/models/fakeregfile_128x64.v", "tb/gec_top_tb.sv"]
inc = ["tb"]
plusargs = ["+test=config_race", "+test=reset_write_data", "+test=reset_bus"]

# POWER
# Each rail is fed at its bumps, listed in the included file.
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
reason = "held bus, loaded while the request is low and read by the core only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.bridge_rdata"]
reason = "held read data, loaded with the acknowledge and taken by the AHB side only once the synchronized acknowledge is seen"

# In func mode scan_en is held at 0, so the scan inputs are cut by a false
# path and count as asynchronous. They reach the partitions' chains only.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan inputs change only in shift mode; in func mode scan_en at 0 deselects every scan input of the partitions' flops"

# REBUILT FILES
# Generated files that are committed, written anew by make signoff
[[rebuilt]]
committed = "signoff/gec_top.bumps.toml"
built = "build/gec_top/bumps/gec_top.bumps.toml"

[[rebuilt]]
committed = "signoff/gec_top.offsets.toml"
built = "build/gec_top/offsets/gec_top.offsets.toml"

[[rebuilt]]
committed = "tests/cases/*.hex"
built = "build/cases/*.hex"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by clock branch and location after placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "AHB-Lite burst and protection signals carry nothing the slave needs, since a burst is taken as single accesses"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ start an access alike, so only bit 1 of HTRANS is read"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[13]", "m_axis_tuser[14]", "m_axis_tuser[15]", "m_axis_tuser[16]", "m_axis_tuser[17]", "m_axis_tuser[18]", "m_axis_tuser[19]", "m_axis_tuser[20]", "m_axis_tuser[21]", "m_axis_tuser[22]", "m_axis_tuser[23]", "m_axis_tuser[24]", "m_axis_tuser[25]", "m_axis_tuser[26]", "m_axis_tuser[27]", "m_axis_tuser[28]", "m_axis_tuser[29]", "m_axis_tuser[30]", "m_axis_tuser[31]"]
reason = "output beats carry op CLOSE (2) or REPAIR (3), so op bit 1 is always 1 and bit 2 always 0, and the reserved bits are zero"

# FAULTS
# Each patch puts back a fault that the design review found, and the bench
# must catch it.
# R1: ready stays high on the edge that accepts a CLOSE
[[fault]]
patch = "tests/faults/close_ready_late.patch"
fails = "bench:run/test=close_pair"

# R2: a transfer lost in a core reset is answered OKAY
[[fault]]
patch = "tests/faults/bridge_reset_no_error.patch"
fails = "bench:run/test=reset_core"

# R7: tag FIFO popped at the port, out of step with the output buffer
[[fault]]
patch = "tests/faults/tag_pop_on_output.patch"
fails = "bench"

# R8: a REPAIR beat for a second slot opens a repair
[[fault]]
patch = "tests/faults/repair_second_slot.patch"
fails = "bench:run/test=conflict"

# Release 3.1: a CONFIG write acts at the edge at which a beat opens a slot
[[fault]]
patch = "tests/faults/config_write_opening.patch"
command = "make sim-gec_top BENCH_RUNS=+test=config_race"
says = "FAIL  config_race"

# Release 3.1: a write raises its request before the fabric reset is known
[[fault]]
patch = "tests/faults/write_data_unsettled.patch"
command = "make sim-gec_top BENCH_RUNS=+test=reset_write_data"
says = "FAIL  reset_write_data"

# Release 3.1: the slave leaves reset ready and OKAY over its own data phase
[[fault]]
patch = "tests/faults/reset_phase_okay.patch"
command = "make sim-gec_top BENCH_RUNS=+test=reset_bus"
says = "FAIL  reset_bus"
