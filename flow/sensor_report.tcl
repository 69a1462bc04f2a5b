source [file join [file dirname [info script]] read_timing.tcl]

# CODE AND VALID
set sensor [get_cells -filter "ref_name == tsens_14x10" *]
set outputs [get_pins -of_objects $sensor -filter "direction == output && name !~ *clk_out && name !~ *alarm"]
puts "SENSOR SETUP"
report_checks -path_delay max -from $outputs -format full_clock_expanded -digits 1
puts "SENSOR HOLD"
report_checks -path_delay min -from $outputs -format full_clock_expanded -digits 1

# ALARM
# The alarm pin has no timing arc, so it is no start point under the functional SDC. It is launched here at
# the fabric_clk edge with no delay, and its path to the synchronizer is held to the same bound.
set alarm [get_pins -of_objects $sensor -filter "direction == output && name =~ *alarm"]
set_input_delay 0 -clock fabric_clk $alarm
set_max_delay 2222 -ignore_clock_latency -from $alarm
puts "SENSOR ALARM"
report_checks -path_delay max -from $alarm -format full_clock_expanded -digits 1
