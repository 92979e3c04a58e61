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
# the top reads nothing from them there. A path through them may end only at
# the scan input (SI) of the next flop of the chain, which scan_en = 0 leaves
# unread and which the flat timing above times anyway; any other endpoint,
# timed or not, fails. Constants from case analysis stop other paths.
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
  set scan_inputs {}
  foreach pin $pins {
    foreach path [find_timing_paths -through $pin -path_delay min_max -unconstrained \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      if {[string match */SI $end]} {
        lappend scan_inputs $end
      } else {
        lappend reached "[get_full_name $pin] to $end"
      }
    }
  }
  set reached [lsort -unique $reached]
  if {[llength $reached] > 0} {
    puts "FAIL $label: [llength $reached] paths through the slice pins $::env(QUIET_PINS) reach a top endpoint other than a scan input, first [lindex $reached 0]"
    set quiet_failed 1
  } else {
    puts "PASS $label: the paths through [llength $pins] slice pins $::env(QUIET_PINS) end at [llength [lsort -unique $scan_inputs]] scan inputs alone"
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
