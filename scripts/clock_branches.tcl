set check clock_branches
source [file dirname [info script]]/flat_load.tcl

# BRANCH WIRE AND CELLS
# Each slice's clock pin is traced back through its buffers to the clk port.
# A stage's wire delay is the arrival at the load pin less the arrival at its
# driver's output. Arrivals are midway between early and late, rising edge.
proc arrival_at {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}
set report [open $::env(REPORT_DIR)/${mode}_${corner}_branches.txt w]
set wires {}
foreach slice $slices {
  set load [get_pins $slice/clk]
  set pin_arrival [arrival_at $load]
  set wire 0.0
  set stages 0
  while {1} {
    set net [get_nets -of_objects $load]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port] != 1} {
        puts "FAIL $label: the clock of $slice leads to no port or driver at [get_full_name $net]"
        exit 1
      }
      set wire [expr {$wire + [arrival_at $load] - [arrival_at $port]}]
      break
    }
    set driver [lindex $drivers 0]
    set wire [expr {$wire + [arrival_at $load] - [arrival_at $driver]}]
    incr stages
    set cell [get_cells -of_objects $driver]
    set load [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
  lappend wires $wire
  puts $report [format "%s clk pin %.1f ps, wire %.1f ps, cells %.1f ps, %d stages" \
    $slice $pin_arrival $wire [expr {$pin_arrival - $wire}] $stages]
}

# HIERARCHY GAP
# The mean arrival at the slices' registers less that at the top's, SRAMs
# and registers of other clocks left out.
set top {}
set inside {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {![string match *_ASAP7_75t_* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  if {[catch {arrival_at $pin} time]} {
    continue
  }
  if {[regexp {^u_slice_[0-9]+/} [get_full_name $pin]]} {
    lappend inside $time
  } else {
    lappend top $time
  }
}
if {![llength $top] || ![llength $inside]} {
  puts "FAIL $label: no registers of clk at one level"
  exit 1
}
set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
set slice_mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
set figure [format "branch wire W %.1f to %.1f ps, top registers %.1f ps, slice registers %.1f ps, gap %.1f ps" \
  [tcl::mathfunc::min {*}$wires] [tcl::mathfunc::max {*}$wires] $top_mean $slice_mean [expr {$slice_mean - $top_mean}]]
puts $report $figure
close $report
puts "PASS $label: $figure"
