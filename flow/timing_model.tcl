set ::clock_tree_built 1
source flow/common.tcl
set_propagated_clock [all_clocks]

# The view is timed on the routed wires, with the clock tree's latency in it,
# which the top balances its own tree against.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_timing_model -corner $::env(CORNERS) -library_name $::env(DESIGN)_$::env(CORNERS) $::env(VIEW)
