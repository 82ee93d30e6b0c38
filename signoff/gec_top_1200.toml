include = ["signoff/gec_top_1200.limits.toml", "signoff/gec_top.bumps.toml", "signoff/gec_top.common.toml", "signoff/gec_top.offsets.toml"]
design = "designs/gec_top_1200.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gec_top.sdc"]
vars = { SDC_MODE = "func", GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/gec_top.sdc"]
vars = { SDC_MODE = "shift", GRADE = "1200" }

# MACROS
# The partition's views are the copies that the top's back end was built
# with. The early run takes those of the placed partition (slice_views).
[[macro]]
name = "gec_slice"
lef = "$slice_views/gec_slice.lef"
gds = "$slice_views/gec_slice.gds"
lib = { slow = "$slice_views/gec_slice_slow.lib", typical = "$slice_views/gec_slice_typical.lib", fast = "$slice_views/gec_slice_fast.lib" }
report = "build/signoff/gec_slice_1200/report.json"

# RELEASE 3.0 GOALS
# Area and power at 1.2 GHz, at most 1.15 and 1.3 times release 2.1's
# (specification, Release 3.0).
[[goal]]
figure = "cell_area_um2"
max = 5902

[[goal]]
figure = "power_mw"
max = 282.4
