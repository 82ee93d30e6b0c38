include = ["signoff/gec_top.limits.toml", "signoff/gec_top.bumps.toml", "signoff/gec_top.common.toml", "signoff/gec_top.offsets.toml"]
design = "designs/gec_top.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gec_top.sdc"]
vars = { SDC_MODE = "func", GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/gec_top.sdc"]
vars = { SDC_MODE = "shift", GRADE = "1000" }

# MACROS
# The partition's views are the copies that the top's back end was built
# with. The early run takes those of the placed partition (slice_views).
[[macro]]
name = "gec_slice"
lef = "$slice_views/gec_slice.lef"
gds = "$slice_views/gec_slice.gds"
lib = { slow = "$slice_views/gec_slice_slow.lib", typical = "$slice_views/gec_slice_typical.lib", fast = "$slice_views/gec_slice_fast.lib" }
report = "build/signoff/gec_slice/report.json"

# RELEASE 3.0 GOALS
# The 1.2 GHz layout is judged here at 1.0 GHz. Its cells are sized for the
# faster grade, so release 3.0's area bound replaces release 1.1's, and power
# at 1.0 GHz may rise to 1.1 times release 2.1's (specification, Release 3.0).
[[goal]]
figure = "cell_area_um2"
max = 5902

[[goal]]
figure = "power_mw"
max = 239.0
