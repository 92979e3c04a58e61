set check flat_timing
source [file dirname [info script]]/flat_load.tcl

# REPORTS
set report_dir $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} > $report_dir/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} > $report_dir/${mode}_${corner}_hold.txt

# QUIET SLICE PINS
# In the modes named by QUIET_MODES the slice's own constraints cut its paths
# to the pins QUIET_PINS (scan_out outside the scan modes). That holds only if
# the top reads nothing from them there: no path through them, timed or not,
# may reach a top endpoint. Constants from case analysis stop such paths.
set quiet_failed 0
if {[info exists ::env(QUIET_MODES)] && [lsearch -exact $::env(QUIET_MODES) $mode] >= 0} {
  set pins {}
  foreach instance $slices {
    set found [get_pins -quiet $instance/$::env(QUIET_PINS)]
    if {[llength $found] == 0} {
      puts "FAIL $label: the top has no pins $instance/$::env(QUIET_PINS)"
      exit 1
    }
    lappend pins {*}$found
  }
  set reached {}
  foreach pin $pins {
    if {[llength [find_timing_paths -through $pin -path_delay min_max -unconstrained -group_path_count 1]] > 0} {
      lappend reached [get_full_name $pin]
    }
  }
  if {[llength $reached] > 0} {
    puts "FAIL $label: [llength $reached] of [llength $pins] slice pins $::env(QUIET_PINS) reach a top endpoint, first [lindex $reached 0]"
    set quiet_failed 1
  } else {
    puts "PASS $label: none of [llength $pins] slice pins $::env(QUIET_PINS) reaches a top endpoint"
  }
}

# VERDICT
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set figure [format "setup %.1f ps, hold %.1f ps" $setup $hold]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  puts "FAIL $label: no slack found ($setup, $hold)"
  exit 1
}
if {$setup < 0 || $hold < 0 || $quiet_failed} {
  puts "FAIL $label: $figure"
  exit 1
}
puts "PASS $label: $figure"
