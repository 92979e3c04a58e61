source flow/common.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $::env(REPORTS)/place_paths.txt
report_tns > $::env(REPORTS)/place_summary.txt
report_wns >> $::env(REPORTS)/place_summary.txt
report_worst_slack -max >> $::env(REPORTS)/place_summary.txt
report_worst_slack -min >> $::env(REPORTS)/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS)/place_summary.txt
report_design_area >> $::env(REPORTS)/place_summary.txt
