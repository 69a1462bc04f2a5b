# CLOCKS
# The speed grade sets the core_clk period in ps: 1111 for 900 MHz, 1000 for 1.0 GHz, 909 for 1.1 GHz.
set core_period 1111
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period 2222 [get_ports fabric_clk]

# The sensor drives its own 50 MHz clock, so sensor_clk starts at the macro's clk_out pin.
set sensor [get_cells -filter "ref_name == tsens_14x10" *]
create_clock -name sensor_clk -period 20000 [get_pins -of_objects $sensor -filter "direction == output && name =~ *clk_out"]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: no shift, so every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the sensor-domain clock mux passes the inverted sensor clock.
set_case_analysis 0 [get_ports scan_mode]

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

set load_store [get_ports -filter "direction == input" {ld0_* ld1_* st_* ctx_* core_rst_n}]
set_input_delay {*}$core -max 450 $load_store
set_input_delay {*}$core -min 0 $load_store

set tlb_fill [get_ports -filter "direction == input" tlbf_*]
set_input_delay {*}$core -max 500 $tlb_fill
set_input_delay {*}$core -min 0 $tlb_fill

set l2_in [get_ports -filter "direction == input" l2_*]
set_input_delay {*}$core -max 610 $l2_in
set_input_delay {*}$core -min 0 $l2_in

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 450 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in

set pipe_out [get_ports -filter "direction == output" {ld0_* ld1_* st_* tlbf_*}]
set_output_delay {*}$core -max 555 $pipe_out
set_output_delay {*}$core -min 0 $pipe_out

set l2_out [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$core -max 610 $l2_out
set_output_delay {*}$core -min 0 $l2_out

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 555 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# FABRIC_CLK PORTS
set fabric [at_mean_arrival fabric_clk]

set ahb_in [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in

set ahb_out [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

set fabric_scan_in [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -max 450 $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in

set fabric_out [get_ports {ts_alarm scan_out[7]}]
set_output_delay {*}$fabric -max 555 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# CORE_CLK AND FABRIC_CLK
# Asynchronous clocks: the AHB handshakes and the reset synchronizers cross here. The bound of one core_clk
# period keeps the held request and status words ahead of their synchronized qualifiers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The same crossing in the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The fabric reset enters the core through its own synchronizer, and its port budget already takes 1000 ps
# of the bound above, so this path gets the budget plus one fabric_clk period.
set_max_delay 3222 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]

# SENSOR_CLK AND FABRIC_CLK
# Asynchronous clocks: the captured code is held while its toggle crosses a synchronizer into fabric_clk,
# so one fabric_clk period bounds the held code.
set_max_delay 2222 -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks fabric_clk]
# Asynchronous clocks: ahb_hresetn reaches the capture flops through their own reset synchronizer.
set_max_delay 2222 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks sensor_clk]

# SENSOR ALARM
# The alarm is an asynchronous level into a two-flop synchronizer on fabric_clk, and the sensor's view gives
# the pin no arc. The bound starts at the pin, which the timer then takes as an inner start point, and allows
# one fabric_clk period.
set alarm [get_pins -of_objects $sensor -filter "direction == output && name =~ *alarm"]
set_max_delay 2222 -ignore_clock_latency -from $alarm
set_false_path -hold -from $alarm
