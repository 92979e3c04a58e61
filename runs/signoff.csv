name,figure,value
boreray_kve,bench_cycles_per_command,4
boreray_kve,bench_hit_latency_cycles,13
boreray_kve,cell_area_um2,7573.9
boreray_kve,core_area_um2,57054.5
boreray_kve,die_area_um2,97478.8
boreray_kve,excepted_endpoints,1836
boreray_kve,exceptions,21
boreray_kve,hold_slack_ns,0.009588
boreray_kve,max_delays_ns,35.111
boreray_kve,period_ns,1.111
boreray_kve,power_mw,151.992
boreray_kve,setup_slack_ns,0.033831
boreray_kve,synth_cells,42797
boreray_kve,timed_endpoints,100025
boreray_kve,wire_length_um,494164
kve_slice,bench_cycles_per_command,4
kve_slice,bench_hit_latency_cycles,13
kve_slice,cell_area_um2,3715.64
kve_slice,core_area_um2,12436.9
kve_slice,die_area_um2,19359.8
kve_slice,excepted_endpoints,8
kve_slice,exceptions,10
kve_slice,hold_slack_ns,0.011747
kve_slice,period_ns,1.111
kve_slice,power_mw,31.3147
kve_slice,setup_slack_ns,0.189302
kve_slice,synth_cells,19108
kve_slice,timed_endpoints,56951
kve_slice,wire_length_um,202704
