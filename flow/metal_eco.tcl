set ::clock_tree_built 1
source flow/common.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
source flow/figures.tcl

set block [ord::get_db_block]
set stage $::env(STAGE)
file delete {*}[glob -nocomplain $::env(REPORTS)/${stage}_*]
set log [open $::env(REPORTS)/${stage}_changes.txt w]

# Names may be given as the netlist writes them or as the database keeps
# them, with the brackets of a bus escaped.
proc find_pin {name} {
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$::block findITerm [string map {[ \\[ ] \\]} $name]]
  }
  return $iterm
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# CHANGE LIST
# Every line is checked against the database as the edits before it leave
# it, and the stage stops before any edit if one line fails.
set faults {}
set edits {}
set created {}
set pin_net [dict create]
set members [dict create]
set line_number 0
set file [open $::env(CHANGES)]
foreach line [split [read $file] "\n"] {
  incr line_number
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set where "$::env(CHANGES):$line_number"
  set words [regexp -all -inline {\S+} $line]
  set action [lindex $words 0]
  if {$action eq "net" && [llength $words] == 2} {
    set name [lindex $words 1]
    if {[find_net $name] ne "NULL" || [dict exists $members $name]} {
      lappend faults "$where: net $name exists already"
      continue
    }
    dict set members $name {}
    lappend created $name
    lappend edits net {} $name
    continue
  }
  if {$action eq "reroute" && [llength $words] == 2} {
    set net [find_net [lindex $words 1]]
    if {$net eq "NULL"} {
      lappend faults "$where: no net [lindex $words 1]"
    } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      lappend faults "$where: [lindex $words 1] is a supply net"
    } else {
      lappend edits reroute {} [$net getName]
    }
    continue
  }
  if {$action ni {leave join} || [llength $words] != 3} {
    lappend faults "$where: not 'net NET', 'leave PIN NET', 'join PIN NET' or 'reroute NET': $line"
    continue
  }
  lassign $words action pin net_name
  set iterm [find_pin $pin]
  if {$iterm eq "NULL"} {
    lappend faults "$where: no pin $pin"
    continue
  }
  set pin [pin_name $iterm]
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    lappend faults "$where: $pin is a supply pin"
    continue
  }
  if {![dict exists $members $net_name]} {
    set net [find_net $net_name]
    if {$net eq "NULL"} {
      lappend faults "$where: no net $net_name"
      continue
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      lappend faults "$where: $net_name is a supply net"
      continue
    }
    set net_name [$net getName]
    set pins {}
    foreach member [$net getITerms] {
      lappend pins [pin_name $member]
    }
    dict set members $net_name $pins
  }
  if {![dict exists $pin_net $pin]} {
    set now [$iterm getNet]
    dict set pin_net $pin [expr {$now eq "NULL" ? "" : [$now getName]}]
  }
  set now [dict get $pin_net $pin]
  if {$action eq "leave"} {
    if {$now ne $net_name} {
      lappend faults "$where: $pin is on [expr {$now eq "" ? "no net" : "net $now"}], not on $net_name"
      continue
    }
    dict set pin_net $pin ""
    dict set members $net_name [lsearch -all -inline -not -exact [dict get $members $net_name] $pin]
  } else {
    if {$now ne ""} {
      lappend faults "$where: $pin is still on net $now"
      continue
    }
    dict set pin_net $pin $net_name
    dict lappend members $net_name $pin
  }
  lappend edits $action $pin $net_name
}
close $file

# Each net that the list touches ends with one driver, or with no pin at all.
dict for {net_name pins} $members {
  set net [find_net $net_name]
  set drivers 0
  set loads 0
  foreach pin $pins {
    set iterm [find_pin $pin]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
  }
  if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
    lappend faults "$::env(CHANGES): net $net_name would have $drivers drivers and $loads loads"
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "ECO fault: $fault"
    puts $log "fault: $fault"
  }
  close $log
  error "[llength $faults] faults in the change list $::env(CHANGES)"
}
if {[llength $edits] == 0} {
  error "the change list $::env(CHANGES) makes no change"
}

# TIMING BEFORE
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Register and port ends behind every pin on a touched net, as the netlist
# stands. The search crosses every arc, since the timer disables those behind
# a tie.
proc touched_ends {} {
  set ends {}
  dict for {net_name pins} $::members {
    set net [find_net $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        continue
      }
      foreach end [get_fanout -from [get_pins [pin_name $iterm]] -endpoints_only -trace_arcs all] {
        lappend ends [get_full_name $end]
      }
    }
  }
  return [lsort -unique $ends]
}

proc end_slack {pin corner side} {
  set path [find_timing_paths -to [get_pins $pin] -corner $corner -path_delay $side]
  if {$path eq ""} {
    return "untimed"
  }
  return [format %.1f [get_property [lindex $path 0] slack]]
}

proc timing_snapshot {ends} {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    dict set figures worst $corner setup [format %.1f [sta::worst_slack -max -corner $corner]]
    dict set figures worst $corner hold [format %.1f [sta::worst_slack -min -corner $corner]]
    foreach end $ends {
      dict set figures end $end $corner setup [end_slack $end $corner max]
      dict set figures end $end $corner hold [end_slack $end $corner min]
    }
  }
  return $figures
}

set ends_before [touched_ends]
set timing_before [timing_snapshot $ends_before]

# CELLS BEFORE
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places]

# The router may move wires of nets next to the changed ones.
proc wire_marks {} {
  set marks [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set mark {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
      lappend mark [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
    dict set marks [$net getName] $mark
  }
  return $marks
}
set wires_before [wire_marks]

# EDITS
# The last global route's markers stay in the database, and the router would
# report them as this route's, so they go first.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
if {[info exists ::env(ROUTING_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(ROUTING_ADJUSTMENT)
}
if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Cells and nets under dont_touch (the identification ties, spares) refuse
# any edit, so each one that the list touches is freed for its edits and held
# again after them. A new net is held where one of its cells is.
set held {}
foreach {action pin net_name} $edits {
  if {$pin ne "" && [[[find_pin $pin] getInst] isDoNotTouch]} {
    lappend held [[find_pin $pin] getInst]
  }
  set net [find_net $net_name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    lappend held $net
  }
}
set held [lsort -unique $held]
foreach object $held {
  $object setDoNotTouch 0
  puts $log "dont_touch lifted from [$object getName]"
}

global_route -start_incremental
set touched {}
foreach {action pin net_name} $edits {
  switch $action {
    net {
      odb::dbNet_create $block $net_name
      puts $log "net $net_name made"
    }
    leave {
      [find_pin $pin] disconnect
      puts $log "$pin left $net_name"
    }
    join {
      [find_pin $pin] connect [find_net $net_name]
      puts $log "$pin joined $net_name"
    }
    reroute {
      puts $log "$net_name routed again"
    }
  }
  lappend touched $net_name
}

set rerouted {}
foreach net_name [lsort -unique $touched] {
  set net [find_net $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set held [lsearch -all -inline -not -exact $held $net]
    odb::dbNet_destroy $net
    puts $log "net $net_name left without pins, removed"
    continue
  }
  lappend rerouted $net_name
  if {$net_name in $created} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] in $held} {
        lappend held $net
        puts $log "dont_touch put on new net $net_name"
        break
      }
    }
  }
}
foreach object $held {
  $object setDoNotTouch 1
}

set congestion $::env(REPORTS)/${stage}_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "the ECO's global route overflows, see $congestion"
}

set violations $::env(REPORTS)/${stage}_drc.rpt
detailed_route -output_drc $violations \
  -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 1
if {[file exists $violations] && [file size $violations] > 0} {
  error "the ECO's detailed route left violations, see $violations"
}
if {[check_wiring] > 0} {
  error "the ECO's wiring has opens or dead ends"
}

# CELLS AFTER
# A metal-only change keeps every cell, its master and its place.
set places_after [cell_places]
set moved 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    puts $log "cell $name removed"
    incr moved
  } elseif {[dict get $places_after $name] ne $place} {
    puts $log "cell $name changed: $place to [dict get $places_after $name]"
    incr moved
  }
}
foreach name [dict keys $places_after] {
  if {![dict exists $places_before $name]} {
    puts $log "cell $name added"
    incr moved
  }
}
if {$moved > 0} {
  close $log
  error "$moved cells were added, removed, resized or moved, see $::env(REPORTS)/${stage}_changes.txt"
}
puts $log "nets routed again: [llength $rerouted]"
set wires_after [wire_marks]
set neighbours {}
dict for {name mark} $wires_after {
  if {$name ni $rerouted && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $mark)} {
    lappend neighbours $name
  }
}
puts $log "other nets whose wires moved: [llength $neighbours] [lsort $neighbours]"

# RESULTS
write_db $::env(RESULTS)/$stage.odb
write_def $::env(RESULTS)/$stage.def
write_verilog $::env(RESULTS)/$stage.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $::env(RESULTS)/$stage.spef

# TIMING AFTER
set ends_after [touched_ends]
set ends [lsort -unique [concat $ends_before $ends_after]]
set timing_after [timing_snapshot $ends]

set lines [list [format "%-8s %-6s %10s %10s" corner check before_ps after_ps]]
foreach corner $::env(CORNERS) {
  foreach side {setup hold} {
    lappend lines [format "%-8s %-6s %10s %10s" $corner $side \
      [dict get $timing_before worst $corner $side] [dict get $timing_after worst $corner $side]]
  }
}
# Open outputs, such as those of the other spares on a tie net, are no
# timed ends and are only counted.
lappend lines "" [format "%-8s %-6s %10s %10s  %s" corner check before_ps after_ps end]
set untimed 0
foreach end $ends {
  set figures [dict values [dict get $timing_after end $end]]
  if {[dict exists $timing_before end $end]} {
    lappend figures {*}[dict values [dict get $timing_before end $end]]
  }
  if {[lsort -unique [concat {*}[lmap figure $figures {dict values $figure}]]] eq "untimed"} {
    incr untimed
    continue
  }
  foreach corner $::env(CORNERS) {
    foreach side {setup hold} {
      set before -
      if {[dict exists $timing_before end $end]} {
        set before [dict get $timing_before end $end $corner $side]
      }
      lappend lines [format "%-8s %-6s %10s %10s  %s" $corner $side $before \
        [dict get $timing_after end $end $corner $side] $end]
    }
  }
}
lappend lines "" "$untimed untimed ends behind the touched nets left out"
set report [open $::env(REPORTS)/${stage}_timing.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
close $log

report_stage $stage
