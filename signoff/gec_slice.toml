include = ["signoff/gec_slice.limits.toml", "signoff/gec_slice.common.toml"]
design = "designs/gec_slice.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gec_slice.sdc"]
vars = { SDC_MODE = "func", GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/gec_slice.sdc"]
vars = { SDC_MODE = "shift", GRADE = "1000" }

# RELEASE 3.0 GOALS
# The 1.2 GHz layout is judged here at 1.0 GHz. Its cells are sized for the
# faster grade, so release 3.0's area bound replaces release 1.1's, and power
# at 1.0 GHz may rise to 1.1 times release 2.1's (specification, Release 3.0).
[[goal]]
figure = "cell_area_um2"
max = 3073

[[goal]]
figure = "power_mw"
max = 27.7

# RELEASE 2.0 GOAL
# The partition keeps room inside its 1.0% share of the IR drop at 1.0 GHz
# (specification, Release 2.0).
[[goal]]
figure = "ir_drop_pct"
max = 0.95
