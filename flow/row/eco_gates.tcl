# CLOCK GATES ON THE ROUTED TREE
# A register clock gate of the smallest size drives the root buffer of its
# subtree, up to about 15 um away. At SS one such net read 80.4 ps of slew at
# the buffer's input in flat timing, over the 80 ps limit (row run 10). Each
# gate whose output net reads over ECO_GATE_SLEW at the slow corner here takes
# the next drive strength of the same function; only those gates move, and
# their nets are routed again.
set ::clock_tree_built 1
source flow/common.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]
set limit $::env(ECO_GATE_SLEW)
set sizes $::env(ECO_GATE_SIZES)

proc time_wired {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
}

# The worst slew over a gate's output net, at its loads.
proc gate_slew {inst} {
  set worst 0.0
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at [$iterm getName]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc gates_over {} {
  set found {}
  foreach inst [$::block getInsts] {
    set size [lsearch -exact $::sizes [[$inst getMaster] getName]]
    if {$size < 0} {
      continue
    }
    set slew [gate_slew $inst]
    if {$slew > $::limit} {
      lappend found [list $inst $slew $size]
    }
  }
  return $found
}

# GATES OVER THE LIMIT
time_wired
set over [gates_over]
foreach entry $over {
  puts [format "over the limit: %s %s %.1f ps" [[lindex $entry 0] getName] [lindex $sizes [lindex $entry 2]] [lindex $entry 1]]
}
set report [open $::env(REPORTS)/eco_gates_changes.txt w]
puts $report "# register clock gates whose output slew at $::env(CORNERS) is over $limit ps"
puts $report "# gate, cell before, slew before (ps), cell after, slew after (ps)"

# EDITS
# Cells already placed are locked while the resized gates are legalised.
set changed {}
if {[llength $over]} {
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -start_incremental
  set touched {}
  foreach entry $over {
    lassign $entry inst slew size
    set next [lindex $sizes [expr {$size + 1}]]
    if {$next eq ""} {
      error "[$inst getName] is [lindex $sizes $size] already, at $slew ps"
    }
    set before [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $next]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
      }
    }
    lappend changed [list $inst $before $slew]
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      odb::dbWire_destroy $wire
    }
  }
  set congestion $::env(REPORTS)/eco_gates_congestion.rpt
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
  # The incremental route runs no congestion rounds of its own. Two gcell
  # edges or fewer over the adjusted capacity (which holds back a quarter of
  # the tracks) are left to the detailed router, whose faults stop the stage.
  set edges 0
  if {[file exists $congestion]} {
    set stream [open $congestion]
    set edges [regexp -all -line {^violation type:} [read $stream]]
    close $stream
  }
  if {$edges > 2} {
    error "the ECO's global route overflows on $edges gcell edges, see $congestion"
  }
  puts "global route: $edges gcell edges over the adjusted capacity"
  puts $report "# incremental global route: $edges gcell edges over the adjusted capacity"
  set drc $::env(REPORTS)/eco_gates_drc.rpt
  file delete $drc
  detailed_route -output_drc $drc -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 1
  if {[file exists $drc] && [file size $drc] > 0} {
    error "the ECO's detailed route leaves violations, see $drc"
  }
  time_wired
}

# CHECK
# Every gate must now be within the limit on its new wires.
foreach entry $changed {
  lassign $entry inst before slew
  puts $report [format "%s %s %.1f %s %.1f" [$inst getName] $before $slew [[$inst getMaster] getName] [gate_slew $inst]]
}
set still [gates_over]
puts $report "# [llength $changed] gates resized, [llength $still] over $limit ps after the ECO"
close $report
if {[llength $still]} {
  error "[llength $still] clock gates still over $limit ps, first [[lindex $still 0 0] getName] at [lindex $still 0 1] ps"
}
puts "clock gates resized: [llength $changed]"
write_db $::env(RESULTS)/eco_gates.odb
