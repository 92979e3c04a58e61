set ::clock_tree_built 1
source flow/common.tcl
source $::env(TOOL_SETTINGS)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
source flow/figures.tcl

# GLOBAL ROUTE
# The strip's wires run east-west on M2, M4 and M6, which keep more of their
# tracks than the vertical layers: at 0.25 on every layer the route ended
# with overflow along the test box. No overflow is accepted. The router
# writes its congestion report only where some is left, and goes on, so the
# stage stops on the report.
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(ROUTING_ADJUSTMENT)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $::env(REPORTS)/groute_congestion.rpt
file delete $congestion
# The router ends its rounds early once two of them gain little; at the top
# that once stopped with 1 track over (run 17), so the rounds run out.
global_route -verbose -congestion_iterations 100 -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "global route overflows, see $congestion"
}

# REPAIR
# Wires are now known from the route, so timing is repaired once more, and
# the route follows the changes. The slew margin is twice that after the
# tree: at 10% one pin ended 1 ps over its limit at sign-off.
estimate_parasitics -global_routing
report_stage groute_before_repair
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
# Hold between the core and the ring, and at the ring's inputs, as the scan
# modes time it, as after the tree.
set_case_analysis 1 [get_ports test_mode]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {ring_in_data* ring_in_frame}]
# The system's test_mode = 0 holds some nets constant, so the timer gives
# them no slew and the repair above passes them by. Sign-off reads their slew
# in every mode: one left on an INVx1 with nine loads read 341 ps.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
# Nets that test_mode itself drives, such as its inverse at the SCAN_CFG
# muxes, are constant in both cases. With test_mode free they get a slew, and
# one with ten loads across the strip read 551 ps at sign-off (run 29).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 10
read_constraints
set_propagated_clock [all_clocks]
detailed_placement
check_placement
file delete $::env(REPORTS)/groute_congestion_repaired.rpt
global_route -end_incremental -congestion_report_file $::env(REPORTS)/groute_congestion_repaired.rpt

write_db $::env(RESULTS)/groute.odb

# REPORTS
estimate_parasitics -global_routing
report_stage groute
