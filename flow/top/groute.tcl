source flow/common.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
# The route is allowed to end with overflow, because its count and map are
# what this stage is for.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS)/congestion.rpt

write_db $::env(RESULTS)/groute.odb

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} > $::env(REPORTS)/groute_paths.txt
report_worst_slack -max > $::env(REPORTS)/groute_summary.txt
report_tns >> $::env(REPORTS)/groute_summary.txt
