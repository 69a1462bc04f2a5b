name,figure,value
toliara_l1d,bench_cycles,5119
toliara_l1d,bench_load_gbps,14.4
toliara_l1d,bench_workload_end_ns,5683.9
toliara_l1d,bench_workload_start_ns,1239.9
toliara_l1d,cell_area_um2,7361.47
toliara_l1d,core_area_um2,28741.8
toliara_l1d,die_area_um2,29524.5
toliara_l1d,excepted_endpoints,15701
toliara_l1d,exceptions,22
toliara_l1d,hold_slack_ns,0.008591
toliara_l1d,max_delays_ns,16.555
toliara_l1d,period_ns,1.111
toliara_l1d,power_mw,56.4103
toliara_l1d,setup_slack_ns,0.224457
toliara_l1d,synth_cells,39848
toliara_l1d,timed_endpoints,41857
toliara_l1d,wire_length_um,686869
toliara_l1d-eco,bench_cycles,5119
toliara_l1d-eco,bench_load_gbps,14.4
toliara_l1d-eco,bench_workload_end_ns,5683.9
toliara_l1d-eco,bench_workload_start_ns,1239.9
toliara_l1d-eco,cell_area_um2,7132.52
toliara_l1d-eco,core_area_um2,28741.8
toliara_l1d-eco,die_area_um2,29524.5
toliara_l1d-eco,excepted_endpoints,15093
toliara_l1d-eco,exceptions,22
toliara_l1d-eco,hold_slack_ns,0.009568
toliara_l1d-eco,max_delays_ns,16.555
toliara_l1d-eco,period_ns,1.111
toliara_l1d-eco,power_mw,71.353
toliara_l1d-eco,setup_slack_ns,0.171515
toliara_l1d-eco,synth_cells,38515
toliara_l1d-eco,timed_endpoints,40315
toliara_l1d-eco,wire_length_um,673831
toliara_l1d_1100mhz,bench_cycles,5119
toliara_l1d_1100mhz,bench_load_gbps,17.6
toliara_l1d_1100mhz,bench_workload_end_ns,4650.4
toliara_l1d_1100mhz,bench_workload_start_ns,1014.4
toliara_l1d_1100mhz,cell_area_um2,7361.47
toliara_l1d_1100mhz,core_area_um2,28741.8
toliara_l1d_1100mhz,die_area_um2,29524.5
toliara_l1d_1100mhz,excepted_endpoints,15701
toliara_l1d_1100mhz,exceptions,22
toliara_l1d_1100mhz,hold_slack_ns,0.008591
toliara_l1d_1100mhz,max_delays_ns,16.353
toliara_l1d_1100mhz,period_ns,0.909
toliara_l1d_1100mhz,power_mw,61.6097
toliara_l1d_1100mhz,setup_slack_ns,0.022457
toliara_l1d_1100mhz,synth_cells,39848
toliara_l1d_1100mhz,timed_endpoints,41857
toliara_l1d_1100mhz,wire_length_um,686869
toliara_l1d_1ghz,bench_cycles,5119
toliara_l1d_1ghz,bench_load_gbps,16
toliara_l1d_1ghz,bench_workload_end_ns,5116
toliara_l1d_1ghz,bench_workload_start_ns,1116
toliara_l1d_1ghz,cell_area_um2,7361.47
toliara_l1d_1ghz,core_area_um2,28741.8
toliara_l1d_1ghz,die_area_um2,29524.5
toliara_l1d_1ghz,excepted_endpoints,15701
toliara_l1d_1ghz,exceptions,22
toliara_l1d_1ghz,hold_slack_ns,0.008591
toliara_l1d_1ghz,max_delays_ns,16.444
toliara_l1d_1ghz,period_ns,1
toliara_l1d_1ghz,power_mw,59.0086
toliara_l1d_1ghz,setup_slack_ns,0.113457
toliara_l1d_1ghz,synth_cells,39848
toliara_l1d_1ghz,timed_endpoints,41857
toliara_l1d_1ghz,wire_length_um,686869
toliara_l1d_1ghz-eco,bench_cycles,5119
toliara_l1d_1ghz-eco,bench_load_gbps,16
toliara_l1d_1ghz-eco,bench_workload_end_ns,5116
toliara_l1d_1ghz-eco,bench_workload_start_ns,1116
toliara_l1d_1ghz-eco,cell_area_um2,7132.52
toliara_l1d_1ghz-eco,core_area_um2,28741.8
toliara_l1d_1ghz-eco,die_area_um2,29524.5
toliara_l1d_1ghz-eco,excepted_endpoints,15093
toliara_l1d_1ghz-eco,exceptions,22
toliara_l1d_1ghz-eco,hold_slack_ns,0.009568
toliara_l1d_1ghz-eco,max_delays_ns,16.444
toliara_l1d_1ghz-eco,period_ns,1
toliara_l1d_1ghz-eco,power_mw,75.6029
toliara_l1d_1ghz-eco,setup_slack_ns,0.060515
toliara_l1d_1ghz-eco,synth_cells,38515
toliara_l1d_1ghz-eco,timed_endpoints,40315
toliara_l1d_1ghz-eco,wire_length_um,673831
toliara_l1d_rf,bench_cycles,5119
toliara_l1d_rf,bench_load_gbps,14.4
toliara_l1d_rf,bench_workload_end_ns,5683.9
toliara_l1d_rf,bench_workload_start_ns,1239.9
toliara_l1d_rf,cell_area_um2,7269.78
toliara_l1d_rf,core_area_um2,26458.6
toliara_l1d_rf,die_area_um2,27209.8
toliara_l1d_rf,excepted_endpoints,15749
toliara_l1d_rf,exceptions,22
toliara_l1d_rf,hold_slack_ns,0.011652
toliara_l1d_rf,max_delays_ns,16.555
toliara_l1d_rf,period_ns,1.111
toliara_l1d_rf,power_mw,55.8189
toliara_l1d_rf,setup_slack_ns,0.03339
toliara_l1d_rf,synth_cells,39762
toliara_l1d_rf,timed_endpoints,42129
toliara_l1d_rf,wire_length_um,622617
