set check flat_timing
source [file dirname [info script]]/flat_load.tcl

# REPORTS
set report_dir $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} > $report_dir/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} > $report_dir/${mode}_${corner}_hold.txt

# VERDICT
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set figure [format "setup %.1f ps, hold %.1f ps" $setup $hold]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  puts "FAIL $label: no slack found ($setup, $hold)"
  exit 1
}
if {$setup < 0 || $hold < 0} {
  puts "FAIL $label: $figure"
  exit 1
}
puts "PASS $label: $figure"
