set check clock_slew
source [file dirname [info script]]/flat_load.tcl

# LIMIT
# The constraints of the mode must set one clock-path limit, in the file
# itself or in one that it sources from its own folder.
set limit ""
foreach sdc [glob -nocomplain [file dirname $::env(SDC)]/*.sdc] {
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $line -> value]} {
      lappend limit $value
    }
  }
}
if {[llength [lsort -unique $limit]] != 1} {
  puts "FAIL $label: expected one set_max_transition -clock_path value in the constraints, found '$limit'"
  exit 1
}
set limit [lindex $limit 0]

# CLOCK PINS
# A pin is on a clock path when a clock arrives at it as a clock: the ports,
# every buffer, inverter, gate and mux pin of the trees, and the clock pins of
# the registers, latches and SRAMs, in every level. Data pins carry none.
set worst {}
set over {}
set counted 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    puts "FAIL $label: no slew at [get_full_name $pin]"
    exit 1
  }
  incr counted
  set name [get_full_name $pin]
  foreach clock $clocks {
    set clock_name [get_name $clock]
    if {![dict exists $worst $clock_name] || [lindex [dict get $worst $clock_name] 0] < $slew} {
      dict set worst $clock_name [list $slew $name]
    }
  }
  if {$slew > $limit} {
    lappend over [list $slew $name [get_property [get_property $pin instance] ref_name]]
  }
}
if {$counted == 0} {
  puts "FAIL $label: no pin carries a clock"
  exit 1
}

# REPORT
set report [open $::env(REPORT_DIR)/${mode}_${corner}_clock_slew.txt w]
puts $report [format "%d clock pins, limit %s ps" $counted $limit]
dict for {clock_name entry} $worst {
  puts $report [format "%-10s worst %.1f ps at %s" $clock_name {*}$entry]
}
foreach entry [lsort -real -decreasing -index 0 $over] {
  puts $report [format "over %.1f ps at %s (%s)" {*}$entry]
}
close $report

# VERDICT
set figures {}
foreach clock_name [lsort [dict keys $worst]] {
  lappend figures [format "%s %.1f ps at %s" $clock_name {*}[dict get $worst $clock_name]]
}
if {[llength $over] == 0} {
  puts "PASS $label: $counted clock pins within $limit ps; worst [join $figures {, }]"
  exit 0
}
set first [lindex [lsort -real -decreasing -index 0 $over] 0]
puts [format "FAIL $label: %d of %d clock pins over %s ps, worst %.1f ps at %s (%s); %s" [llength $over] $counted \
  $limit {*}$first [join $figures {, }]]
exit 1
