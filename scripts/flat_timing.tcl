set check flat_timing
if {![info exists ::env(REFERENCES)] || $::env(REFERENCES) eq ""} {
  puts "FAIL $check: REFERENCES names no record of sign-off's reference registers"
  exit 1
}
set reference_file $::env(REFERENCES)
source [file dirname [info script]]/flat_load.tcl

# REFERENCE REGISTERS
# The constraints as the timer holds them show where each clock's budgets
# count from, whatever the constraints did to get there. Each clock must
# count from sign-off's register alone, which must be a top register, since
# sign-off reads the slices as macros.
set report_dir $::env(REPORT_DIR)
write_sdc -no_timestamp $report_dir/${mode}_${corner}.sdc
array set reference_held {}
set stream [open $report_dir/${mode}_${corner}.sdc]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]*)\}\].* -reference_pin \[get_pins \{([^\}]*)\}\]} \
         $line -> direction clock pin]} {
    lappend reference_held($clock) [string map {\\ {}} $pin]
  }
}
close $stream

set references_failed 0
foreach clock [lsort -unique [concat [array names reference_signoff] [array names reference_held] \
                                [array names reference_missing]]] {
  set held [lsort -unique [expr {[info exists reference_held($clock)] ? $reference_held($clock) : {}}]]
  if {[info exists reference_missing($clock)]} {
    puts "FAIL $label: $reference_missing($clock)"
    set references_failed 1
    continue
  }
  if {![info exists reference_signoff($clock)]} {
    puts "FAIL $label: $clock counts from [join $held {, }] here, a register that sign-off did not choose"
    set references_failed 1
    continue
  }
  lassign $reference_signoff($clock) signoff_pin signoff_arrival
  set signoff_text [format "sign-off %s at %.1f ps" $signoff_pin $signoff_arrival]
  if {![info exists reference_asked($clock)]} {
    puts "FAIL $label: the constraints here never ask for the mean arrival of $clock; $signoff_text"
    set references_failed 1
    continue
  }
  set pin $reference_asked($clock)
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    puts "FAIL $label: $clock has no arrival at $signoff_pin here; $signoff_text"
    set references_failed 1
    continue
  }
  set flat_text [format "%s from %s at %.1f ps here" $clock [join $held {, }] [expr {($early + $late) / 2.0}]]
  set instance [lindex [split $signoff_pin /] 0]
  if {[lsearch -exact $slices $instance] >= 0} {
    puts "FAIL $label: $flat_text, $signoff_text, inside $instance, which sign-off reads as a macro"
    set references_failed 1
  } elseif {$held ne [list [string map {\\ {}} [get_full_name $pin]]]} {
    puts "FAIL $label: $flat_text, $signoff_text"
    set references_failed 1
  } else {
    puts "PASS $label: $flat_text, $signoff_text"
  }
}

# REPORTS
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} > $report_dir/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} > $report_dir/${mode}_${corner}_hold.txt
source [file dirname [info script]]/flat_ends.tcl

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
if {$setup < 0 || $hold < 0 || $quiet_failed || $references_failed} {
  puts "FAIL $label: $figure"
  exit 1
}
puts "PASS $label: $figure"
