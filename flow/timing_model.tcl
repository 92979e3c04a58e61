set ::clock_tree_built 1
source flow/common.tcl
set_propagated_clock [all_clocks]

# The view is timed on the routed wires, with the clock tree's latency in it,
# which the top balances its own tree against. A hand-off view reads the
# sign-off parasitics (SPEF), because the router's own extraction finds more
# capacitance and made the slice's clock-to-output arcs up to 6 ps slower at
# SS, so kinder on hold than flat timing.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# DELAY AND CHECK ARCS
# A reader derates a view's delay arcs as it derates any cell, but not its
# checks, which fold in clock and data paths inside the level. So the model
# is written twice, once plain and once with the level's derates, and the
# view takes its delay arcs from the first and its checks from the second.
set library [file tail $::env(MODEL)]
file mkdir [file dirname $::env(MODEL)]
write_timing_model -corner $::env(CORNERS) -library_name $library $::env(MODEL).plain.lib
source $::env(DERATES)
write_timing_model -corner $::env(CORNERS) -library_name $library $::env(MODEL).derated.lib
