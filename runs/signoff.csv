name,figure,value
boreray_kve,bench_cycles_per_command,4
boreray_kve,bench_hit_latency_cycles,13
boreray_kve,cell_area_um2,6861.04
boreray_kve,core_area_um2,57054.5
boreray_kve,die_area_um2,97478.8
boreray_kve,excepted_endpoints,1832
boreray_kve,exceptions,21
boreray_kve,hold_slack_ns,0.009722
boreray_kve,max_delays_ns,35.111
boreray_kve,period_ns,1.111
boreray_kve,power_mw,75.8249
boreray_kve,setup_slack_ns,0.059125
boreray_kve,synth_cells,31801
boreray_kve,timed_endpoints,101385
boreray_kve,wire_length_um,466792
kve_slice,bench_cycles_per_command,4
kve_slice,bench_hit_latency_cycles,13
kve_slice,cell_area_um2,3201.18
kve_slice,core_area_um2,12436.9
kve_slice,die_area_um2,19359.8
kve_slice,excepted_endpoints,8
kve_slice,exceptions,10
kve_slice,hold_slack_ns,0.008613
kve_slice,period_ns,1.111
kve_slice,power_mw,15.2844
kve_slice,setup_slack_ns,0.209674
kve_slice,synth_cells,13161
kve_slice,timed_endpoints,57611
kve_slice,wire_length_um,189604
