# The 1.0 GHz grade: the same layout, with core_clk at 1.000 ns in the functional constraints and in the
# bench, whose workload then gives the throughput and the activity for power at that clock.
include = ["signoff/toliara_l1d_1ghz.limits.toml", "signoff/toliara_l1d_common.toml", "signoff/toliara_l1d_files.toml"]
design = "design_1ghz.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/toliara_l1d_func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/toliara_l1d_shift.sdc"]

# POWER GOAL
# Release 1.4 reads only the hit way's data macro: 15% below release 1.3's 75.60 mW at the workload.
[[goal]]
figure = "power_mw"
max = 64.3
