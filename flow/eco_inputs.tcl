# INPUT PORTS BESIDE THEIR FIRST CELL
# A hand-off view gives an input port its whole net as one capacitance, and
# times its checks from the first cell on, so a long wire between the pin and
# the first cell is missing from the view. Repair after placement can leave
# the first cell far inside the edge: on release 1.7's A, map_rsp_data[10]
# reached its first cell 86 um from the pin, and the view read its hold at SS
# 3.5 ps kinder than flat timing. Every input whose pin lies farther than
# ECO_INPUT_REACH from one of its loads gets a buffer of ECO_INPUT_BUFFER at
# the pin, which drives all of the old loads. Only the new buffers move, the
# touched nets are routed again, and the stage fails unless every input then
# reaches every load within ECO_INPUT_REACH. Distances are Manhattan, from the
# middle of the pin's shape to each load cell's origin, as
# scripts/input_reach.py reads them from the DEF. A clock input that reaches
# that far stops the stage, since a buffer there would sit ahead of the tree.
set ::clock_tree_built 1
source flow/common.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(ECO_INPUT_REACH)
set cell $::env(ECO_INPUT_BUFFER)
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# The pin's place, as the DEF writes it, and its input's loads with their
# distances in um.
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "input [$bterm getName] has no pin shape"
}

proc loads_of {bterm} {
  set loads {}
  lassign [pin_place $bterm] x y
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      error "input [$bterm getName] drives the block [$inst getName] with no cell between"
    }
    lassign [$inst getLocation] cx cy
    lappend loads [list $iterm [expr {(abs($cx - $x) + abs($cy - $y)) / double($::dbu)}]]
  }
  return $loads
}

proc farthest {loads} {
  set far 0.0
  foreach load $loads {
    set far [expr {max($far, [lindex $load 1])}]
  }
  return $far
}

proc inputs {} {
  set result {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend result $bterm
  }
  return $result
}

# The worst setup and hold slack of the paths from a port in ps, or "none"
# where the mode times none (a scan input in the functional mode).
proc port_slacks {name} {
  set result {}
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports $name] -path_delay $delay]
    if {[llength $paths] == 0} {
      lappend result none
    } else {
      lappend result [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
  return $result
}

# FAR INPUTS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set far_inputs {}
foreach bterm [inputs] {
  set loads [loads_of $bterm]
  if {[llength $loads] == 0} {
    continue
  }
  set far [farthest $loads]
  if {$far > $reach} {
    if {[$bterm getName] in $clock_ports} {
      error [format "the clock input %s reaches a load %.1f um away" [$bterm getName] $far]
    }
    lappend far_inputs [list $bterm $far]
  }
}
puts "[llength $far_inputs] of [llength [inputs]] inputs reach a load farther than $reach um"

extract_parasitics -ext_model_file $rules -for_timing
set before [dict create]
foreach entry $far_inputs {
  set name [[lindex $entry 0] getName]
  dict set before $name [port_slacks $name]
}

# EDITS
# Cells already placed are locked while the new ones are legalised, and the
# markers of an earlier global route go first, since the router writes them
# into this route's report when it stores none of its own.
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

# Each buffer starts on the pin, a micron inside the core, and the legaliser
# takes it to the nearest free site.
set core [$block getCoreArea]
set margin [expr {$dbu}]
set serial 0
set touched {}
foreach entry $far_inputs {
  set bterm [lindex $entry 0]
  set net [$bterm getNet]
  lappend touched $net
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [get_pins [$iterm getName]]
  }
  lassign [pin_place $bterm] x y
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin) / double($dbu)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin) / double($dbu)}]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name eco_input_$serial -net_name eco_input_net_$serial]
  incr serial
}
foreach net [$block getNets] {
  if {[string match eco_input_net_* [$net getName]]} {
    lappend touched $net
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
set congestion $::env(REPORTS)/eco_inputs_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "the ECO's global route overflows, see $congestion"
}
set drc $::env(REPORTS)/eco_inputs_drc.rpt
file delete $drc
detailed_route -output_drc $drc -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 1
if {[file exists $drc] && [file size $drc] > 0} {
  error "the ECO's detailed route leaves violations, see $drc"
}

# CHECK
extract_parasitics -ext_model_file $rules -for_timing
set report [open $::env(REPORTS)/eco_inputs.txt w]
puts $report "# inputs that reached a load farther than $reach um, each now buffered by $cell at its pin"
puts $report "# port, farthest load before (um), after (um), worst setup and hold slack of its paths before and after (ps), corners $::env(CORNERS)"
set still {}
foreach entry $far_inputs {
  lassign $entry bterm far
  set name [$bterm getName]
  set now [farthest [loads_of $bterm]]
  if {$now > $reach} {
    lappend still $name
  }
  lassign [dict get $before $name] setup_before hold_before
  lassign [port_slacks $name] setup_after hold_after
  puts $report [format "%s %.1f %.1f setup %s %s hold %s %s" $name $far $now \
    $setup_before $setup_after $hold_before $hold_after]
}
set worst 0.0
set worst_name ""
foreach bterm [inputs] {
  set loads [loads_of $bterm]
  if {[llength $loads] > 0 && [farthest $loads] > $worst} {
    set worst [farthest $loads]
    set worst_name [$bterm getName]
  }
}
puts $report [format "# %d buffers added; the farthest load of any input is now %.1f um from its pin (%s)" $serial $worst $worst_name]
close $report
if {[llength $still] > 0} {
  error "[llength $still] inputs still reach a load farther than $reach um, first [lindex $still 0]"
}
puts [format "%d inputs buffered at their pins; the farthest load of any input is %.1f um away (%s)" $serial $worst $worst_name]
puts [format "worst setup %.1f ps, worst hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $::env(RESULTS)/eco_inputs.odb
