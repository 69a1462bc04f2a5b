# CLOCKS
# The tester shifts every chain at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

# The sensor runs on in this mode and clocks no flop, since the clock mux gives its capture flops fabric_clk.
# Its clock is still defined, at the shift period, so that its code and valid arcs are timed as a crossing.
set sensor [get_cells -filter "ref_name == tsens_14x10" *]
create_clock -name sensor_clk -period 10000 [get_pins -of_objects $sensor -filter "name =~ *clk_out"]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan mode: the sensor-domain clock mux passes fabric_clk, so chain 7 shifts the sensor-domain flops on it.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The memories have only a typical view, and the sensor's view is written from its data sheet figures. The
# standard block and the register-file derivative each load the view of their own data macro only.
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 tsens_14x10} {
  set views [get_lib_cells -quiet */$macro]
  if {[llength $views] == 0} {
    continue
  }
  set_timing_derate -early -cell_delay 0.90 $views
  set_timing_derate -late -cell_delay 1.10 $views
}

# CORE_CLK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set core_in [get_ports -filter "direction == input" {ld0_* ld1_* st_* ctx_* tlbf_* l2_* core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in

set core_out [get_ports -filter "direction == output" {ld0_* ld1_* st_* tlbf_* l2_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# FABRIC_CLK PORTS
set fabric [at_mean_arrival fabric_clk]

set fabric_in [get_ports -filter "direction == input" {ahb_* scan_in[7]}]
set_input_delay {*}$fabric -max 2000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in

set fabric_out [get_ports -filter "direction == output" {ahb_* ts_alarm scan_out[7]}]
set_output_delay {*}$fabric -max 2000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# SCAN ENABLE
# scan_en reaches the scan flops and clock gates of both clocks.
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# CORE_CLK AND FABRIC_CLK
# Asynchronous clocks, and no scan capture relies on a crossing, so the bound is the shift period. It also
# covers scan_en and ahb_hresetn, whose port delays on one clock reach the other clock's flops.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The same crossing in the other direction.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# SENSOR_CLK AND FABRIC_CLK
# Asynchronous clocks: code and valid reach the capture flops, which shift on fabric_clk in this mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks fabric_clk]

# SENSOR ALARM
# The alarm is an asynchronous level into its two-flop synchronizer, bounded from the pin as in functional
# mode, here by one shift period.
set alarm [get_pins -of_objects $sensor -filter "direction == output && name =~ *alarm"]
set_max_delay 10000 -ignore_clock_latency -from $alarm
set_false_path -hold -from $alarm
