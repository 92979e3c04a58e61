# TARGETS
set utilization 0.56
set utilization_tolerance 0.01
set aspect_range {1.0 2.0}
set keepout_um 2.0
set pin_span_um 80.0
set top_layer M6
set segment_count 4
set segment_spread 0.03
set way_orientations {u_sram_way_0 MY u_sram_way_1 MY u_sram_way_2 R0 u_sram_way_3 R0 u_sram_meta R0}
set spare_share_pct {1.5 3.0}
set spare_reach_um 25.0

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held 0
set missed 0

proc verdict {name ok text} {
  global held missed
  if {$ok} {
    incr held
    puts "PASS $name: $text"
  } else {
    incr missed
    puts "FAIL $name: $text"
  }
}

proc um {value} {
  global dbu
  format %.2f [expr {$value / double($dbu)}]
}

# The gap between two boxes, negative where they overlap.
proc gap {one other} {
  set dx [expr {max([$one xMin] - [$other xMax], [$other xMin] - [$one xMax])}]
  set dy [expr {max([$one yMin] - [$other yMax], [$other yMin] - [$one yMax])}]
  expr {max($dx, $dy)}
}

proc layer_number {name} {
  global tech
  [$tech findLayer $name] getRoutingLevel
}

# FLOW SETTINGS
set setting_text [read [open $::env(FLOORPLAN_SCRIPT)]]
set planned [expr {[regexp {set utilization ([0-9.]+)} $setting_text -> value] ? $value : "none"}]
verdict settings/utilization [expr {$planned eq $utilization}] "the floorplan script aims at $planned, the target is $utilization"
verdict settings/top_layer [expr {$::env(TOP_LAYER) eq $top_layer}] "the flow routes up to $::env(TOP_LAYER), the target is $top_layer"

# OUTLINE
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core_xs {}
set core_ys {}
foreach box [concat [lmap row [$block getRows] {$row getBBox}] [lmap inst $macros {$inst getBBox}]] {
  lappend core_xs [$box xMin] [$box xMax]
  lappend core_ys [$box yMin] [$box yMax]
}
set core_xs [lsort -integer $core_xs]
set core_ys [lsort -integer $core_ys]
set core_width [expr {[lindex $core_xs end] - [lindex $core_xs 0]}]
set core_height [expr {[lindex $core_ys end] - [lindex $core_ys 0]}]
set aspect [expr {max([$die dx], [$die dy]) / double(min([$die dx], [$die dy]))}]
verdict outline/aspect [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "die %s x %s um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]

# UTILIZATION
# Cells, taps and macros over the core, which runs from the first row or macro to the last.
set used 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set share [expr {$used / (double($core_width) * $core_height)}]
verdict utilization [expr {abs($share - $utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of a %s x %s um core (target %.0f%% +- %.0f)" [expr {100 * $share}] [um $core_width] [um $core_height] \
    [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]

# MACROS
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [lindex $core_xs 0] || [$box xMax] > [lindex $core_xs end] || [$box yMax] > [$die yMax] || [$box yMin] < [$die yMin]} {
    lappend faults "$name outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other ne $inst && [gap $box [$other getBBox]] < 0 && [string compare $name [$other getName]] < 0} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
set found [lmap inst $macros {$inst getName}]
dict for {prefix orientation} $way_orientations {
  set hits [lsearch -all -inline -glob $found $prefix.*]
  if {[llength $hits] != 1} {
    lappend faults "[llength $hits] macros named $prefix.*"
    continue
  }
  set inst [$block findInst [lindex $hits 0]]
  if {[$inst getOrient] ne $orientation} {
    lappend faults "[$inst getName] is [$inst getOrient], not $orientation"
  }
}
verdict macros [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "[llength $macros] macros fixed in the core, apart, ways facing inward"}]

# KEEP-OUTS
# No cell stands within the keep-out of a macro, where the macro's pins need room for hold buffers.
set keepout [expr {round($keepout_um * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach inst $cells {
    if {[gap $box [$inst getBBox]] < $keepout} {
      lappend intruders "[$inst getName] by [$macro getName]"
    }
  }
}
verdict keepouts [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells within $keepout_um um of a macro: [join [lrange $intruders 0 4] {, }]" : "no cell within $keepout_um um of a macro"}]

# SUPPLIES
set open {}
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {POWER GROUND})} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {![llength $open]}] \
  [expr {[llength $open] ? "[llength $open] supply pins on no supply net: [join [lrange $open 0 5] {, }]" : "every supply pin is on its supply net"}]

# PINS
set off_edge {}
set xs {}
set high_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] > [$die yMin]} {
        lappend off_edge [$bterm getName]
      }
      lappend xs [$box xMin] [$box xMax]
      if {[[$box getTechLayer] getRoutingLevel] > [layer_number $top_layer]} {
        lappend high_layers [$bterm getName]
      }
    }
  }
}
set xs [lsort -integer $xs]
set span [expr {[lindex $xs end] - [lindex $xs 0]}]
verdict pins/side [expr {![llength $off_edge]}] \
  [expr {[llength $off_edge] ? "[llength $off_edge] pins off the south edge: [join [lrange $off_edge 0 4] {, }]" : "every signal pin on the south edge"}]
verdict pins/span [expr {$span <= round($pin_span_um * $dbu)}] "the pins span [um $span] um (at most $pin_span_um)"

# ROUTING LAYERS
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getRoutingLevel] > [layer_number $top_layer]} {
        lappend high_layers "[$net getName] on [[$wire getTechLayer] getName]"
      }
    }
  }
}
verdict layers [expr {![llength $high_layers]}] \
  [expr {[llength $high_layers] ? "above $top_layer: [join [lsort -unique [lrange $high_layers 0 4]] {, }]" : "no pin or strap above $top_layer"}]

# SCAN SEGMENTS
# Each segment runs from scan_in to scan_out through scan flops, SI to QN, and ends in a lockup latch.
# Buffers and inverters that repair placed on the way are followed.
proc next_stops {net} {
  set stops {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [$out getNet]
          }
        }
      } elseif {[string match SDFH* $master] && $pin eq "SI" || [string match DLL* $master] && $pin eq "D"} {
        lappend stops $inst
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops $bterm
      }
    }
  }
  return $stops
}

set scan_flops [lmap inst $cells {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set plain_flops [lmap inst $cells {expr {[regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
set lengths {}
set chained {}
set faults {}
for {set segment 0} {$segment < $segment_count} {incr segment} {
  set head [$block findBTerm "scan_in\[$segment\]"]
  if {$head eq "NULL" || [$head getNet] eq "NULL"} {
    lappend faults "segment $segment has no scan_in"
    continue
  }
  set stops [next_stops [$head getNet]]
  set length 0
  set ending ""
  while {[llength $stops] == 1} {
    set stop [lindex $stops 0]
    if {[string match scan_out* [$stop getName]]} {
      set ending "[$stop getName] without a lockup latch"
      break
    }
    set master [[$stop getMaster] getName]
    if {[string match DLL* $master]} {
      set tail [next_stops [[$stop findITerm Q] getNet]]
      set ending [expr {[llength $tail] == 1 && [string match scan_out* [[lindex $tail 0] getName]] ? [[lindex $tail 0] getName] : "a latch that reaches no port"}]
      break
    }
    if {[dict exists $chained $stop]} {
      set ending "a loop at [$stop getName]"
      break
    }
    dict set chained $stop $segment
    incr length
    set stops [next_stops [[$stop findITerm QN] getNet]]
  }
  if {$ending eq ""} {
    set ending "a fork or an open after $length flops"
  }
  if {$ending ne "scan_out\[$segment\]"} {
    lappend faults "segment $segment ends at $ending"
  }
  lappend lengths $length
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
if {$unchained} {
  lappend faults "$unchained scan flops in no segment"
}
if {[llength $plain_flops]} {
  lappend faults "[llength $plain_flops] flops without scan: [join [lrange $plain_flops 0 2] {, }]"
}
set mean [expr {[llength $lengths] ? [tcl::mathop::+ 0 {*}$lengths] / double([llength $lengths]) : 0}]
foreach length $lengths {
  if {$mean == 0 || abs($length - $mean) > $segment_spread * $mean} {
    lappend faults [format "lengths %s are not within %.0f%% of their mean" [join $lengths /] [expr {100 * $segment_spread}]]
    break
  }
}
verdict segments [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults "; "] : "[llength $lengths] segments of [join $lengths /] flops, each ending in a lockup latch"}]

# SPARE CELLS
# A group is the cells named spare_GROUP_*, and its place is the middle of
# their box. Every other register must lie within the reach of a group.
# Spare inputs are held by the group's tie cells, gate outputs stay open,
# and a spare flop takes clk through buffers alone, scan_en and a segment.
proc source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inversions % 2 ? "[$bterm getName] inverted" : [$bterm getName]}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "the undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return "[$inst getName] ($master)"
    }
    if {[string match *INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return "no port"
}

set kinds [dict create]
set groups [dict create]
set spare_area 0.0
set cell_area 0.0
set faults {}
set open_inputs {}
set loaded_outputs {}
set flop_faults {}
set spare_flops 0
foreach inst $cells {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  dict incr kinds [lindex [split $master_name _] 0]
  dict lappend groups $group [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[string match TIE* $master_name]} {
    continue
  }
  set flop [string match SDFH* $master_name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ($flop && $pin in {CLK SE SI QN})} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded_outputs "[$inst getName]/$pin"
      }
    } elseif {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL" ||
              ![string match spare_${group}_* [[$driver getInst] getName]] ||
              ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      lappend open_inputs "[$inst getName]/$pin"
    }
  }
  if {$flop} {
    incr spare_flops
    set clock [source_port [[$inst findITerm CLK] getNet]]
    set enable [source_port [[$inst findITerm SE] getNet]]
    if {$clock ne "clk"} {
      lappend flop_faults "[$inst getName] clocked from $clock"
    }
    if {$enable ne "scan_en"} {
      lappend flop_faults "[$inst getName] enabled from $enable"
    }
    if {![dict exists $chained $inst]} {
      lappend flop_faults "[$inst getName] in no segment"
    }
  }
}
set share [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}]
set counts [join [lmap {kind count} [dict get $kinds] {string cat "$kind " $count}] ", "]
verdict spares/share [expr {[dict size $groups] > 0 && $share >= [lindex $spare_share_pct 0] && $share <= [lindex $spare_share_pct 1]}] \
  [format "%d spare cells in %d groups (%s), %.1f um2, %.2f%% of %.1f um2 of standard cells (target %s to %s%%)" \
    [tcl::mathop::+ 0 {*}[dict values $kinds]] [dict size $groups] [expr {$counts eq "" ? "none" : $counts}] \
    $spare_area $share $cell_area {*}$spare_share_pct]
verdict spares/fixed [expr {![llength $faults]}] \
  [expr {[llength $faults] ? "[llength $faults] spare cells not fixed: [join [lrange $faults 0 4] {, }]" : "every spare cell is fixed"}]
set faults {}
if {[llength $open_inputs]} {
  lappend faults "[llength $open_inputs] spare inputs not on their group's tie cells: [join [lrange $open_inputs 0 4] {, }]"
}
if {[llength $loaded_outputs]} {
  lappend faults "[llength $loaded_outputs] spare outputs in use: [join [lrange $loaded_outputs 0 4] {, }]"
}
verdict spares/ties [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults "; "] : "every spare input is on its group's tie cells, every gate output is open"}]
verdict spares/flops [expr {$spare_flops > 0 && ![llength $flop_faults]}] \
  [expr {[llength $flop_faults] ? "[llength $flop_faults] faults: [join [lrange $flop_faults 0 4] {, }]" : [expr {$spare_flops ? "$spare_flops spare flops clocked from clk through buffers alone, on scan_en, each in a segment" : "no spare flops"}]}]

set middles [lmap {group boxes} $groups {
  list [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2.0}]
}]
set worst 0.0
set worst_name none
set registers 0
set beyond 0
foreach inst $cells {
  if {[string match spare_* [$inst getName]] || ![regexp {^(SDFH|DFF|ASYNC_DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  foreach middle $middles {
    set nearest [expr {min($nearest, hypot($x - [lindex $middle 0], $y - [lindex $middle 1]))}]
  }
  set nearest [expr {$nearest / $dbu}]
  if {$nearest > $spare_reach_um} {
    incr beyond
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
verdict spares/reach [expr {[llength $middles] > 0 && $beyond == 0}] \
  [format "%d of %d registers lie over %.0f um from a spare group, the farthest %s um (%s)" \
    $beyond $registers $spare_reach_um [expr {$worst == Inf ? "Inf" : [format %.1f $worst]}] $worst_name]

puts "floorplan check: $held held, $missed missed"
exit [expr {$missed > 0}]
