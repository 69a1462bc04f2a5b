# LIBRARIES, NETLIST AND PARASITICS
# Only the hand-off views are read: the block's netlist and extracted parasitics, and the cells', memories'
# and sensor's Liberty of one corner.
foreach liberty $::env(VIEWS_LIBERTY_FILES) {
  read_liberty $liberty
}
read_verilog $::env(VIEWS_NETLIST)
link_design toliara_l1d
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
read_sdc $::env(VIEWS_SDC)

# SENSOR ALARM
set sensor [get_cells -filter "ref_name == tsens_14x10" *]
set alarm [get_pins -of_objects $sensor -filter "direction == output && name =~ *alarm"]
if {![llength [find_timing_paths -path_delay max -from $alarm]]} {
  error "no timed path from [get_full_name $alarm]"
}
report_checks -path_delay max -from $alarm -format full_clock_expanded -digits 1
