set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The tree is routed mostly on M5, far below the platform's default clock resistance.
set_wire_rc -clock -layer M5

# CORE_CLK TRUNK
# core_clk enters on the west edge, while its registers gather round the inner corner. A trunk of strong
# buffers carries it from the pin to the middle of its sinks, where the tree starts.
# Each memory's clock pins hang on a clock gate of their own in the RTL, which counts as a sink here like
# any other clock gate, so the memories get no tree of their own.
set clock_net [[$block findBTerm core_clk] getNet]
set sink_x 0
set sink_y 0
set sinks 0
foreach iterm [$clock_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  incr sink_x $x
  incr sink_y $y
  incr sinks
}
set end_x [expr {double($sink_x) / $sinks / $micron}]
set end_y [expr {double($sink_y) / $sinks / $micron}]
set pin_box [[$block findBTerm core_clk] getBBox]
set start_x [expr {[$pin_box xCenter] / double($micron)}]
set start_y [expr {[$pin_box yCenter] / double($micron)}]

set trunk_step 40.0
set trunk_length [expr {hypot($end_x - $start_x, $end_y - $start_y)}]
set stages [expr {max(1, int(ceil($trunk_length / $trunk_step)))}]
set net $clock_net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set share [expr {double($stage) / $stages}]
  set x [expr {$start_x + $share * ($end_x - $start_x)}]
  set y [expr {$start_y + $share * ($end_y - $start_y)}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name core_clk_trunk -net_name core_clk_trunk]
  set net [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
}
utl::info FLW 51 [format "core_clk trunk: %d buffers over %.1f um, ending at (%.1f, %.1f) um." $stages \
  $trunk_length $end_x $end_y]
