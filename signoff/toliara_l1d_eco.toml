# Release 1.3 at the 900 MHz grade: release 1.2's layout with the alarm-seen flag added in metal.
include = ["signoff/toliara_l1d.limits.toml", "signoff/toliara_l1d_common.toml", "signoff/toliara_l1d_eco_files.toml"]
name = "toliara_l1d-eco"
design = "build/eco/src/design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/toliara_l1d_func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/toliara_l1d_shift.sdc"]

# FROZEN LAYOUT
[frozen]
start = "build/flow/results/asap7/toliara_l1d/base/6_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.2's base layers are out, so the alarm-seen flag is made from its spare cells by a change of the wiring alone: no cell is added, removed, moved or resized, and the ports, pins and outline stay"

# ECO GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
