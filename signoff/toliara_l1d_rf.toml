# The register-file derivative at 900 MHz: the block with two-port register files as data arrays, in the
# outline that 52% utilization of the L gives with them.
include = ["signoff/toliara_l1d_rf.limits.toml", "signoff/toliara_l1d_common.toml", "signoff/toliara_l1d_rf_files.toml"]
design = "design_rf.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/toliara_l1d_func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/toliara_l1d_shift.sdc"]

# POWER GOAL
# Release 1.4's goal at 900 MHz. The outline's goal is among the limits.
[[goal]]
figure = "power_mw"
max = 60.6
