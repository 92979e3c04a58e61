name,figure,value
kve_slice,bench_cycles_per_command,4
kve_slice,bench_hit_latency_cycles,13
kve_slice,cell_area_um2,3707.18
kve_slice,core_area_um2,12436.9
kve_slice,die_area_um2,19359.8
kve_slice,excepted_endpoints,8
kve_slice,exceptions,10
kve_slice,hold_slack_ns,0.01117
kve_slice,period_ns,1.111
kve_slice,power_mw,31.3606
kve_slice,setup_slack_ns,0.210049
kve_slice,synth_cells,19108
kve_slice,timed_endpoints,56951
kve_slice,wire_length_um,202920
