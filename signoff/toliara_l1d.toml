# The 900 MHz grade, signed off on the layout closed at 0.909 ns for the 1.1 GHz grade.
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

# POWER GOAL
# Release 1.4 reads only the hit way's data macro: 15% below release 1.3's 71.35 mW at the workload.
[[goal]]
figure = "power_mw"
max = 60.6
