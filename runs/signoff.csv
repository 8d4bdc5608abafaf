name,figure,value
stap,bench_line_cycles,12183
stap,bench_snapshot_cycles,18
stap,cell_area_um2,948425
stap,core_area_um2,7.47478e+06
stap,die_area_um2,7.51786e+06
stap,excepted_endpoints,8
stap,exceptions,7
stap,hold_slack_ns,0.040549
stap,max_delays_ns,8.68
stap,period_ns,8.68
stap,power_mw,183.137
stap,setup_slack_ns,0.058141
stap,synth_cells,98066
stap,timed_endpoints,29436
stap,wire_length_um,4.79697e+06
stap_tile,bench_line_cycles,12183
stap_tile,bench_snapshot_cycles,18
stap_tile,cell_area_um2,333830
stap_tile,core_area_um2,486085
stap_tile,die_area_um2,497871
stap_tile,excepted_endpoints,0
stap_tile,exceptions,4
stap_tile,hold_slack_ns,0.068712
stap_tile,period_ns,8.68
stap_tile,power_mw,27.2877
stap_tile,setup_slack_ns,0.233566
stap_tile,synth_cells,19381
stap_tile,timed_endpoints,9014
stap_tile,wire_length_um,737746
