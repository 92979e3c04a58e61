set check clock_skew
source [file dirname [info script]]/flat_load.tcl

# LIMIT
# SKEW_LIMIT in ps sets a grade's own limit, such as 90 at 1 GHz.
set skew_limit 100.0
if {[info exists ::env(SKEW_LIMIT)] && $::env(SKEW_LIMIT) ne ""} {
  set skew_limit $::env(SKEW_LIMIT)
  if {![string is double -strict $skew_limit] || $skew_limit <= 0} {
    puts "FAIL $label: SKEW_LIMIT '$skew_limit' is no limit in ps"
    exit 1
  }
}

# ARRIVALS
# The arrival at a register is midway between its early and late arrival of
# the rising edge, in every level, SRAMs left out.
# A register counts only if clk itself reaches it in this mode: the ring's
# registers take ring_clk through the clock mux outside the scan modes, and
# their arrival there is ring_clk's.
set arrivals {}
set unreached 0
set other_clock 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {![string match *_ASAP7_75t_* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  if {[lsearch -exact $names clk] < 0} {
    incr other_clock
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    incr unreached
    continue
  }
  lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}
if {[llength $arrivals] == 0} {
  puts "FAIL $label: no register is reached by clk"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin

# Each level's share of the spread, for the report.
set report [open $::env(REPORT_DIR)/${mode}_${corner}_skew.txt w]
foreach level [concat top $slices] {
  set times {}
  foreach entry $arrivals {
    set name [lindex $entry 1]
    set inside [expr {$level eq "top" ? [regexp {^u_slice_[0-9]+/} $name] == 0 : [string match $level/* $name]}]
    if {$inside} {
      lappend times [lindex $entry 0]
    }
  }
  if {[llength $times] > 0} {
    puts $report [format "%-10s %6d registers, arrival %.1f to %.1f ps" $level [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
puts $report "registers reached by another clock than clk, left out: $other_clock"
puts $report [format "earliest %.1f ps at %s" $earliest $earliest_pin]
puts $report [format "latest %.1f ps at %s" $latest $latest_pin]
close $report

# VERDICT
set skew [expr {$latest - $earliest}]
set status 0
set figure [format "skew %.1f ps over %d registers in %d levels (limit %.0f)" $skew [llength $arrivals] \
  [expr {[llength $slices] + 1}] $skew_limit]
if {$unreached > 0} {
  puts "FAIL $label: $unreached registers of clk have no arrival"
  set status 1
}
if {$skew <= $skew_limit} {
  puts "PASS $label: $figure"
} else {
  puts "FAIL $label: $figure, from $earliest_pin to $latest_pin"
  set status 1
}
exit $status
