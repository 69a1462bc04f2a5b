# SCAN ENABLE
# The layout flow reads this after the functional constraints. It leaves scan_en free, so that repair builds
# scan_en's buffer tree to the slew limit and fixes hold from it at both clocks, as shift mode needs. The
# budget is that of the other functional inputs, which is tighter than the shift mode's.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 450 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 450 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
# scan_en is static in functional mode, and in shift mode the sensor-domain flops shift on fabric_clk behind
# the clock mux, so no path from scan_en is timed against sensor_clk.
set_false_path -from [get_ports scan_en] -to [get_clocks sensor_clk]
# Each clock times scan_en from its own input delay. Paired with the other clock's flops, that delay would
# fall under the crossing's maximum delay, which drops the capture clock's latency but keeps the launch
# latency inside the input delay, so the tree would get about 310 ps less than at its own clock's flops.
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
set_false_path -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
