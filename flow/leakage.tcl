# Leakage of a netlist at the typical corner, by group and for the spare cells alone. Leakage needs no
# activity, so the figures do not depend on the workload.
foreach file $env(REPORT_LIBERTY_FILES) {
  read_liberty $file
}
read_verilog $env(REPORT_NETLIST)
link_design toliara_l1d
puts "LEAKAGE netlist $env(REPORT_NETLIST)"
report_power -digits 5

# SPARE CELLS
set spares [get_cells -quiet spare_*]
set spare_w 0.0
foreach instance $spares {
  set spare_w [expr {$spare_w + [lindex [sta::instance_power $instance [sta::cmd_scene]] 2]}]
}
puts [format "LEAKAGE spare cells %d, %.4f uW" [llength $spares] [expr {$spare_w * 1e6}]]
