name,figure,value
toliara_l1d,bench_cycles,5119
toliara_l1d,bench_load_gbps,14.4
toliara_l1d,bench_workload_end_ns,5683.9
toliara_l1d,bench_workload_start_ns,1239.9
toliara_l1d,cell_area_um2,6949.62
toliara_l1d,core_area_um2,28741.8
toliara_l1d,die_area_um2,29524.5
toliara_l1d,excepted_endpoints,15085
toliara_l1d,exceptions,22
toliara_l1d,hold_slack_ns,0.007959
toliara_l1d,max_delays_ns,16.555
toliara_l1d,period_ns,1.111
toliara_l1d,power_mw,71.1515
toliara_l1d,setup_slack_ns,0.056453
toliara_l1d,synth_cells,38454
toliara_l1d,timed_endpoints,40305
toliara_l1d,wire_length_um,679901
