# HOLD AT THE STRIP'S INPUT PORTS
# Every functional input port's end under ECO_PORT_TARGET of hold slack at
# the fast corner gets delay buffers in front of it, the touched nets are
# routed again, and the stage fails unless every end then clears the target.
# Only the new buffers move, and every other wire stays.
set ::clock_tree_built 1
source flow/common.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

set block [ord::get_db_block]
set target $::env(ECO_PORT_TARGET)
set rounds $::env(ECO_PORT_ROUNDS)
set cell $::env(ECO_BUFFER)
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# WIRED TIMING
# The port budgets count from a reference register that the constraints
# choose when they are read, and the first reading above had no wires. They
# are read again on the extracted tree, as at sign-off. They also set port
# loads, which the timer takes only once the wires are annotated again.
proc time_wired {} {
  extract_parasitics -ext_model_file $::rules -for_timing
  read_constraints
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::rules -for_timing
  set ::references {}
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    foreach {key value} [at_mean_arrival $name] {
      if {$key eq "-reference_pin"} {
        set mean [mean_clock_arrival $name $::env(CORNERS)]
        lappend ::references [format "reference\t%s\t%s\t%.2f" $name [get_full_name $value] $mean]
        puts [format "budgets on %s count from %s, mean arrival %.1f ps" $name [get_full_name $value] $mean]
      }
    }
  }
}

proc end_slacks {ends} {
  set slacks [dict create]
  foreach name $ends {
    dict set slacks $name [get_property [get_pins $name] slack_min]
  }
  return $slacks
}

# The ECO's buffers in a chain ahead of an end.
proc buffers_ahead {name} {
  set count 0
  set iterm [$::block findITerm $name]
  while {[set net [$iterm getNet]] ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match eco_port_hold_* [$driver getName]]} {
      break
    }
    incr count
    set iterm [$driver findITerm A]
  }
  return $count
}

proc write_ends {path note slacks} {
  set stream [open $path w]
  puts $stream "# hold slack of every functional input port's end at $::env(CORNERS) $note, $::env(SDC), $::env(INPUT)"
  puts $stream "# slack_ps is the end's worst over every start, port the start of its worst path from the ports"
  foreach line $::references {
    puts $stream "# $line"
  }
  puts $stream "end\tport\tbuffers\tslack_ps"
  dict for {name slack} $slacks {
    puts $stream [format "%s\t%s\t%d\t%.2f" $name [dict get $::port_of $name] [buffers_ahead $name] $slack]
  }
  close $stream
}

time_wired

# ENDS
set ports [get_ports {cmd_* cpl_* map_*} -filter "direction == input"]
set ends {}
foreach port $ports {
  foreach pin [get_fanout -from $port -endpoints_only] {
    lappend ends [get_full_name $pin]
  }
}
set ends [lsort -unique $ends]
set port_of [dict create]
set port_slack [dict create]
foreach path [find_timing_paths -from $ports -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $port_slack $name] || $slack < [dict get $port_slack $name]} {
    dict set port_slack $name $slack
    dict set port_of $name [get_full_name [get_property $path startpoint]]
  }
}
set untimed {}
foreach name $ends {
  if {![dict exists $port_of $name]} {
    lappend untimed $name
  }
}
if {[llength $untimed] > 0} {
  error "[llength $untimed] input port ends have no hold check, first [lindex $untimed 0]"
}

set before [end_slacks $ends]
write_ends $::env(REPORTS)/eco_ports_before.tsv "before the ECO" $before
if {[info exists ::env(ECO_PORT_READ_ONLY)] && $::env(ECO_PORT_READ_ONLY)} {
  puts "[llength $ends] input port ends read"
  exit
}

# EDITS
# Cells already placed are locked while the new ones are legalised. The
# markers of the global route stage's last repair stay in the database, and
# the router writes them into this route's report when it stores none of its
# own, so they go first.
proc begin_edit {} {
  set ::placed {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::placed $inst
    }
  }
  set markers [$::block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -start_incremental
  set ::touched {}
}

proc add_buffers {name count} {
  for {set n 0} {$n < $count} {incr n} {
    lappend ::touched [[$::block findITerm $name] getNet]
    insert_buffer -buffer_cell $::cell -load_pins [get_pins $name] \
      -buffer_name eco_port_hold_$::serial -net_name eco_port_hold_net_$::serial
    incr ::serial
  }
}

proc end_edit {round} {
  detailed_placement
  foreach inst $::placed {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach net [lsort -unique $::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set congestion $::env(REPORTS)/eco_ports_congestion_$round.rpt
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
  if {[file exists $congestion] && [file size $congestion] > 0} {
    error "the ECO's global route overflows in round $round, see $congestion"
  }
  set drc $::env(REPORTS)/eco_ports_drc_$round.rpt
  file delete $drc
  detailed_route -output_drc $drc -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 1
  if {[file exists $drc] && [file size $drc] > 0} {
    error "the ECO's detailed route leaves violations in round $round, see $drc"
  }
}

# ROUNDS
# The first round measures one buffer's delay at each short end on wires
# estimated from the placement, and gives the end as many as that delay
# says. Each later round takes the delay per buffer from the routed reading
# and pads again where an end is still short. An end that falls short only
# after a round gets one buffer, which the next round measures.
set serial 0
set added [dict create]
set now $before
for {set round 1} {$round <= $rounds} {incr round} {
  set short [dict filter $now script {name slack} { expr {$slack < $target} }]
  if {[dict size $short] == 0} {
    break
  }
  begin_edit
  if {$round == 1} {
    estimate_parasitics -placement
    set estimated [end_slacks [dict keys $short]]
    dict for {name slack} $short {
      add_buffers $name 1
    }
    detailed_placement
    estimate_parasitics -placement
    set plan [dict create]
    dict for {name slack} [end_slacks [dict keys $short]] {
      set delay [expr {$slack - [dict get $estimated $name]}]
      if {$delay < 1.0} {
        error "one buffer adds [format %.1f $delay] ps at $name"
      }
      dict set plan $name [expr {int(ceil(($target - [dict get $short $name]) / $delay)) - 1}]
      dict set added $name 1
    }
  } else {
    set plan [dict create]
    dict for {name slack} $short {
      set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
      if {$count == 0} {
        dict set plan $name 1
        continue
      }
      set delay [expr {($slack - [dict get $before $name]) / $count}]
      if {$delay < 1.0} {
        error "$count buffers add [format %.1f [expr {$delay * $count}]] ps at $name"
      }
      dict set plan $name [expr {max(1, int(ceil(($target - $slack) / $delay)))}]
    }
  }
  dict for {name count} $plan {
    add_buffers $name $count
    dict incr added $name $count
  }
  puts "round $round: [dict size $short] ends short, [llength [dict keys $added]] padded, $serial buffers in all"
  end_edit $round
  time_wired
  set now [end_slacks $ends]
}

# CHECK
# Every end must clear the target on the new wires.
write_ends $::env(REPORTS)/eco_ports_after.tsv "after the ECO" $now
set report [open $::env(REPORTS)/eco_ports_changes.txt w]
puts $report "# input port ends under $target ps of hold slack at $::env(CORNERS), $::env(SDC)"
puts $report "# end, slack before (ps), buffers added, slack after (ps)"
dict for {name count} $added {
  puts $report [format "%s %.1f %d %.1f" $name [dict get $before $name] $count [dict get $now $name]]
}
puts $report "# [llength $ends] ends read, [dict size $added] padded"
puts $report "# $serial buffers of $cell added in [expr {$round - 1}] rounds"
set short [dict filter $now script {name slack} { expr {$slack < $target} }]
puts $report "# [dict size $short] ends under $target ps after the ECO"
close $report
if {[dict size $short] > 0} {
  set name [lindex [dict keys $short] 0]
  error "[dict size $short] input port ends are under $target ps of hold after the ECO, first $name at [format %.1f [dict get $short $name]] ps"
}

write_db $::env(RESULTS)/eco_ports.odb
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} > $::env(REPORTS)/eco_ports_hold_paths.txt
