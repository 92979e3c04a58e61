set ::clock_tree_built 1
source flow/common.tcl
set_propagated_clock [all_clocks]

# An estimate of the static drop while sign-off's workload cannot run: the
# inputs toggle at IR_ACTIVITY, and the supplies are fed at the M6 pins.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set_power_activity -input -activity $::env(IR_ACTIVITY)
set_power_activity -input_port clk -activity 2
report_power -corner typical > $::env(REPORTS)/ir_power.txt
foreach net {VDD VSS} {
  with_output_to_variable drop {
    analyze_power_grid -net $net -corner typical -voltage_file $::env(REPORTS)/ir_$net.csv
  }
  set report [open $::env(REPORTS)/ir_power.txt a]
  puts $report $drop
  close $report
}
