set ::clock_tree_built 1
source flow/common.tcl
set_propagated_clock [all_clocks]
source flow/figures.tcl

# FILL
# The deck wants every row filled between the taps.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

# REPORTS
# Extracted wires, one corner at a time with the others loaded.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage final
