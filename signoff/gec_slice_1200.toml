include = ["signoff/gec_slice_1200.limits.toml", "signoff/gec_slice.common.toml"]
design = "designs/gec_slice_1200.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gec_slice.sdc"]
vars = { SDC_MODE = "func", GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/gec_slice.sdc"]
vars = { SDC_MODE = "shift", GRADE = "1200" }

# RELEASE 3.0 GOALS
# Area and power at 1.2 GHz, at most 1.15 and 1.3 times release 2.1's
# (specification, Release 3.0).
[[goal]]
figure = "cell_area_um2"
max = 3073

[[goal]]
figure = "power_mw"
max = 32.8
