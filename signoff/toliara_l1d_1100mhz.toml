# The 1.1 GHz grade: the layout closed at 0.909 ns, with core_clk at that period in the functional
# constraints and in the bench, whose workload then gives the throughput and the activity for power.
include = ["signoff/toliara_l1d_1100mhz.limits.toml", "signoff/toliara_l1d_common.toml", "signoff/toliara_l1d_files.toml"]
design = "design_1100mhz.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/toliara_l1d_func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/toliara_l1d_shift.sdc"]

# POWER GOAL
# The line through the goals of the 900 MHz and 1.0 GHz grades, extended to 1.1 GHz.
[[goal]]
figure = "power_mw"
max = 68.0
