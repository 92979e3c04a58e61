name,figure,value
boreray_kve,bench_cycles_per_command,4
boreray_kve,bench_hit_latency_cycles,13
boreray_kve,cell_area_um2,7193.13
boreray_kve,core_area_um2,55363.8
boreray_kve,die_area_um2,94590.2
boreray_kve,excepted_endpoints,1832
boreray_kve,exceptions,21
boreray_kve,hold_slack_ns,0.009643
boreray_kve,max_delays_ns,35.111
boreray_kve,period_ns,1.111
boreray_kve,power_mw,77.252
boreray_kve,setup_slack_ns,0.04017
boreray_kve,synth_cells,31319
boreray_kve,timed_endpoints,101933
boreray_kve,wire_length_um,465163
boreray_kve_1ghz,bench_cycles_per_command,4
boreray_kve_1ghz,bench_hit_latency_cycles,13
boreray_kve_1ghz,cell_area_um2,7166.46
boreray_kve_1ghz,core_area_um2,55363.8
boreray_kve_1ghz,die_area_um2,94590.2
boreray_kve_1ghz,excepted_endpoints,1832
boreray_kve_1ghz,exceptions,21
boreray_kve_1ghz,hold_slack_ns,0.010393
boreray_kve_1ghz,max_delays_ns,35
boreray_kve_1ghz,period_ns,1
boreray_kve_1ghz,power_mw,85.4954
boreray_kve_1ghz,setup_slack_ns,0.065413
boreray_kve_1ghz,synth_cells,31293
boreray_kve_1ghz,timed_endpoints,101943
boreray_kve_1ghz,wire_length_um,477080
boreray_kve_eco,bench_cycles_per_command,4
boreray_kve_eco,bench_hit_latency_cycles,13
boreray_kve_eco,cell_area_um2,7001.58
boreray_kve_eco,core_area_um2,55363.8
boreray_kve_eco,die_area_um2,94590.2
boreray_kve_eco,excepted_endpoints,1832
boreray_kve_eco,exceptions,21
boreray_kve_eco,hold_slack_ns,0.01089
boreray_kve_eco,max_delays_ns,35.111
boreray_kve_eco,period_ns,1.111
boreray_kve_eco,power_mw,76.8169
boreray_kve_eco,setup_slack_ns,0.082859
boreray_kve_eco,synth_cells,31380
boreray_kve_eco,timed_endpoints,101945
boreray_kve_eco,wire_length_um,458856
boreray_kve_rev_b,bench_cycles_per_command,4
boreray_kve_rev_b,bench_hit_latency_cycles,13
boreray_kve_rev_b,cell_area_um2,7193.13
boreray_kve_rev_b,core_area_um2,55363.8
boreray_kve_rev_b,die_area_um2,94590.2
boreray_kve_rev_b,excepted_endpoints,1832
boreray_kve_rev_b,exceptions,21
boreray_kve_rev_b,hold_slack_ns,0.009643
boreray_kve_rev_b,max_delays_ns,35.111
boreray_kve_rev_b,period_ns,1.111
boreray_kve_rev_b,power_mw,77.2523
boreray_kve_rev_b,setup_slack_ns,0.04017
boreray_kve_rev_b,synth_cells,31589
boreray_kve_rev_b,timed_endpoints,101933
boreray_kve_rev_b,wire_length_um,465219
boreray_kve_row,bench_cycles_per_command,4
boreray_kve_row,bench_hit_latency_cycles,13
boreray_kve_row,cell_area_um2,7387.57
boreray_kve_row,core_area_um2,28153.3
boreray_kve_row,die_area_um2,108302
boreray_kve_row,excepted_endpoints,1828
boreray_kve_row,exceptions,21
boreray_kve_row,hold_slack_ns,0.010143
boreray_kve_row,max_delays_ns,35.111
boreray_kve_row,period_ns,1.111
boreray_kve_row,power_mw,78.3699
boreray_kve_row,setup_slack_ns,0.075447
boreray_kve_row,synth_cells,31589
boreray_kve_row,timed_endpoints,101969
boreray_kve_row,wire_length_um,708514
kve_slice,bench_cycles_per_command,4
kve_slice,bench_hit_latency_cycles,13
kve_slice,cell_area_um2,3299.82
kve_slice,core_area_um2,11845.5
kve_slice,die_area_um2,18760.8
kve_slice,excepted_endpoints,8
kve_slice,exceptions,10
kve_slice,hold_slack_ns,0.009973
kve_slice,period_ns,1.111
kve_slice,power_mw,15.375
kve_slice,setup_slack_ns,0.199702
kve_slice,synth_cells,13161
kve_slice,timed_endpoints,57911
kve_slice,wire_length_um,193302
kve_slice_1ghz,bench_cycles_per_command,4
kve_slice_1ghz,bench_hit_latency_cycles,13
kve_slice_1ghz,cell_area_um2,3299.82
kve_slice_1ghz,core_area_um2,11845.5
kve_slice_1ghz,die_area_um2,18760.8
kve_slice_1ghz,excepted_endpoints,8
kve_slice_1ghz,exceptions,10
kve_slice_1ghz,hold_slack_ns,0.009973
kve_slice_1ghz,period_ns,1
kve_slice_1ghz,power_mw,17.0692
kve_slice_1ghz,setup_slack_ns,0.088702
kve_slice_1ghz,synth_cells,13161
kve_slice_1ghz,timed_endpoints,57911
kve_slice_1ghz,wire_length_um,193302
