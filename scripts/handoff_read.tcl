set mode $::env(MODE)
set corner $::env(CORNER)
set label "handoff_read $mode $corner"
set report $::env(REPORT)

foreach input [concat $::env(NETLIST) $::env(SLICE_LIB) $::env(SPEF) $::env(SDC) $::env(MACRO_LIBS)] {
  if {![file exists $input]} {
    puts "FAIL $label: missing input $input"
    exit 1
  }
}

# LIBRARIES
# The SRAMs have a typical view only, which serves both corners. The slice is
# read as its own timing view, never as its netlist.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
foreach lib [concat $::env(MACRO_LIBS) $::env(SLICE_LIB)] {
  if {[catch {read_liberty $lib} error]} {
    puts "FAIL $label: cannot read $lib ($error)"
    exit 1
  }
}
if {[get_lib_cells -quiet */kve_slice] eq ""} {
  puts "FAIL $label: $::env(SLICE_LIB) has no cell kve_slice"
  exit 1
}

# NETLIST
read_verilog $::env(NETLIST)
if {[catch {link_design boreray_kve} error]} {
  puts "FAIL $label: the netlist does not link ($error)"
  exit 1
}
set slices [get_cells -quiet -filter "ref_name == kve_slice" *]
if {[llength $slices] != 4} {
  puts "FAIL $label: [llength $slices] slice instances, not 4"
  exit 1
}

# PARASITICS AND CONSTRAINTS
# The hand-off constraints name the reference register of every port budget,
# as sign-off picked it at this corner, so the reading picks none of its own.
read_spef $::env(SPEF)
if {[catch {read_sdc $::env(SDC)} error]} {
  puts "FAIL $label: cannot read $::env(SDC) ($error)"
  exit 1
}
set_propagated_clock [all_clocks]

# REPORTS
# Every section is written under its heading, and a missing or empty one
# fails.
set stream [open $report w]
close $stream
proc section {title {text ""}} {
  set stream [open $::report a]
  puts $stream "\n== $title"
  if {$text ne ""} {
    puts $stream $text
  }
  close $stream
}

section setup
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} >> $report
section hold
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} >> $report

with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
section unconstrained_endpoints [expr {[string trim $unconstrained] eq "" ? "none" : $unconstrained}]
with_output_to_variable warnings { check_setup -verbose }
section check_setup [expr {[string trim $warnings] eq "" ? "none" : $warnings}]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
section parasitics $annotation

# FIGURES
# The verbose lists give one name a line, indented under its warning. An
# input port among the unconstrained endpoints is one that nothing reads, and
# a driver without parasitics is allowed only on a net that has no load.
proc listed {text} {
  lmap line [split $text \n] { if {[string match " *" $line]} { string trim $line } else continue }
}
proc warned {text} {
  lmap line [split $text \n] { if {[string trim $line] ne "" && ![string match " *" $line]} { set line } else continue }
}

set unread {}
set unconstrained_pins {}
foreach name [listed $unconstrained] {
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    lappend unread $name
  } else {
    lappend unconstrained_pins $name
  }
}

set loaded {}
foreach name [listed $annotation] {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]
  if {$driver eq "" || [llength $loads] > 0} { lappend loaded $name }
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  puts "FAIL $label: no slack found ($setup, $hold)"
  exit 1
}
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  puts "NOTE $label: worst $kind [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
foreach line [warned $warnings] {
  puts "NOTE $label: check_setup $line"
}

# SLICE BOUNDARY
# The worst paths through the slice pins, clock aside, show how the views
# read its boundary.
set boundary {}
foreach {side direction} {into input "out of" output} {
  set pins [lmap pin [get_pins -of_objects $slices -filter "direction == $direction"] {
    if {[string match */clk [get_full_name $pin]]} continue else { set pin }
  }]
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -through $pins -sort_by_slack -group_path_count 1] 0]
    lappend boundary [format "%s %s %+.1f ps at %s" $kind $side [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
puts "NOTE $label: slice boundary [join $boundary {, }]"

# SECTIONS
set stream [open $report]
set written [read $stream]
close $stream
set missing {}
foreach title {setup hold unconstrained_endpoints check_setup parasitics} {
  if {![regexp "\n== $title\n(.*?)(\n== |\$)" $written -> body] || [string trim $body] eq ""} {
    lappend missing $title
  } elseif {$title in {setup hold} && ![string match "*slack (*" $body]} {
    lappend missing "$title paths"
  }
}

# VERDICT
set figure [format "setup %.1f ps, hold %.1f ps, %d unconstrained endpoints and %d unread inputs, %d check_setup warnings, %d loaded drivers without parasitics" \
  $setup $hold [llength $unconstrained_pins] [llength $unread] [llength [warned $warnings]] [llength $loaded]]
set failed {}
if {[llength $missing] > 0} { lappend failed "report sections missing: [join [lsort -unique $missing] {, }]" }
if {$setup < 0 || $hold < 0} { lappend failed "negative slack" }
if {[llength $unconstrained_pins] > 0} { lappend failed "unconstrained [lindex $unconstrained_pins 0] and others" }
if {[llength $loaded] > 0} { lappend failed "no parasitics on [lindex $loaded 0] and others" }
if {[llength $failed] > 0} {
  puts "FAIL $label: $figure; [join $failed {; }]"
  exit 1
}
puts "PASS $label: $figure"
