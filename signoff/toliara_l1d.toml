# The 900 MHz grade. The layout is the one closed at 1.000 ns for the 1.0 GHz grade.
include = ["signoff/toliara_l1d.limits.toml", "signoff/toliara_l1d_common.toml", "signoff/toliara_l1d_files.toml"]
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/toliara_l1d_func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/toliara_l1d_shift.sdc"]
