set ::clock_tree_built 1
source flow/common.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
source flow/figures.tcl

# DETAILED ROUTE
# Signal wires run on M2 to the top layer; M1 serves the cells' pins alone.
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 1

# ASAP7's LEF has no antenna rules, so this only confirms that none applies.
check_antennas -report_file $::env(REPORTS)/route_antennas.rpt

write_db $::env(RESULTS)/route.odb

# REPORTS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage route
