# ECO ON THE ROUTED TOP: HOLD AT THE RING NODE IN THE SCAN MODES
#
# In the scan modes the ring's registers take clk through the ring's own
# delay chain and clock mux, so they clock later than the core registers
# that the port budget counts from. Sign-off's extraction gives the long
# clock wire from the centre down to the ring node about 20 ps more delay
# than the router's, so a ring input that the route stage sees 19 ps clear
# misses hold there by about 1 ps (run 13b). This stage reads the routed
# top at the fast corner under the scan-shift constraints, and puts delay
# buffers in front of each ring input register whose hold slack is under
# ECO_HOLD_TARGET, enough to reach it, and in front of each data or scan
# input of the ring node's other registers under ECO_RING_TARGET. Only the
# new buffers move; the touched nets are routed again, and every other wire
# stays.
#
# Settings: CORNERS (fast alone), SDC (the scan-shift mode), ECO_HOLD_TARGET
# (ring inputs) and ECO_RING_TARGET (the ring node's other registers) and
# ECO_BUFFER_DELAY in ps, ECO_BUFFER (the cell).
set ::clock_tree_built 1
source flow/common.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

set block [ord::get_db_block]
set target $::env(ECO_HOLD_TARGET)
set step $::env(ECO_BUFFER_DELAY)
set cell $::env(ECO_BUFFER)

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# ENDS THAT NEED DELAY
set report [open $::env(REPORTS)/eco_changes.txt w]
puts $report "# ring input ends under $target ps of hold slack at $::env(CORNERS), $::env(SDC)"
puts $report "# end, slack before (ps), buffers added"
set plan {}
set planned [dict create]
foreach port [get_ports {ring_in_data* ring_in_frame}] {
  foreach pin [get_fanout -from $port -endpoints_only] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      error "no hold slack at [get_full_name $pin]"
    }
    set count 0
    if {$slack < $target} {
      set count [expr {int(ceil(($target - $slack) / double($step)))}]
      lappend plan [get_full_name $pin] $count $target
    }
    dict set planned [get_full_name $pin] 1
    puts $report [format "%s %.1f %d" [get_full_name $pin] $slack $count]
  }
}

# The ring node's other registers take data from the core's. In the scan
# modes the ring's clock reaches them about 10 ps after the core's mean, and
# sign-off read +2.9 ps of hold there (run 18). Each of them under
# ECO_RING_TARGET gets delay up to it, from whatever start.
set ring_target $::env(ECO_RING_TARGET)
puts $report "# other ring node ends under $ring_target ps of hold slack"
foreach ring_cell [get_cells {u_ring.u_node.*}] {
  foreach pin_name {D SI} {
    set pin [get_pins -quiet "[get_full_name $ring_cell]/$pin_name"]
    if {$pin eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set slack [get_property $pin slack_min]
    if {[dict exists $planned $name] || $slack eq "" || $slack eq "INF" || $slack >= $ring_target} {
      continue
    }
    dict set planned $name 1
    set count [expr {int(ceil(($ring_target - $slack) / double($step)))}]
    lappend plan $name $count $ring_target
    puts $report [format "%s %.1f %d" $name $slack $count]
  }
}

# EDITS
# Cells already placed are locked while the new ones are legalised.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
# The markers of the global route stage's last repair stay in the database,
# and the router writes them into this route's report when it stores none of
# its own, so they go first.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -start_incremental
set touched {}
set serial 0
foreach {pin count end_target} $plan {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin in the database"
  }
  for {set n 0} {$n < $count} {incr n} {
    lappend touched [[$block findITerm $pin] getNet]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
      -buffer_name eco_hold_$serial -net_name eco_hold_net_$serial
    incr serial
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
file delete $::env(REPORTS)/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_congestion.rpt
if {[file exists $::env(REPORTS)/eco_congestion.rpt] && [file size $::env(REPORTS)/eco_congestion.rpt] > 0} {
  error "the ECO's global route overflows, see $::env(REPORTS)/eco_congestion.rpt"
}
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 1
puts $report "# $serial buffers of $cell added"
close $report

write_db $::env(RESULTS)/eco.odb

# CHECK
# The ends are timed again on the new wires; each must now clear the target
# less one buffer's delay, or the stage fails.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set report [open $::env(REPORTS)/eco_changes.txt a]
foreach {pin count end_target} $plan {
  set slack [get_property [get_pins $pin] slack_min]
  puts $report [format "after: %s %.1f" $pin $slack]
  if {$slack < $end_target - $step} {
    close $report
    error "hold at $pin is $slack ps after the ECO"
  }
}
close $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} > $::env(REPORTS)/eco_hold_paths.txt
