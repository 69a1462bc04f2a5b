source [file join [file dirname [info script]] read_timing.tcl]

# CODE AND VALID
set sensor [get_cells -filter "ref_name == tsens_14x10" *]
set outputs [get_pins -of_objects $sensor -filter "direction == output && name !~ *clk_out && name !~ *alarm"]
puts "SENSOR SETUP"
report_checks -path_delay max -from $outputs -format full_clock_expanded -digits 1
puts "SENSOR HOLD"
report_checks -path_delay min -from $outputs -format full_clock_expanded -digits 1

# ALARM
# The alarm is an asynchronous level with no arc in the sensor's view, and the functional constraints bound its
# path to the synchronizer from the pin. The report stops if that path is not timed.
set alarm [get_pins -of_objects $sensor -filter "direction == output && name =~ *alarm"]
if {![llength [find_timing_paths -path_delay max -from $alarm]]} {
  error "no timed path from [get_full_name $alarm]"
}
puts "SENSOR ALARM"
report_checks -path_delay max -from $alarm -format full_clock_expanded -digits 1
