# TARGETS
set slice_master kve_slice
set slice_orientations {u_slice_0 R0 u_slice_1 R0 u_slice_2 MY u_slice_3 MY}
set channel_um 9.960
set channel_limit_um 10.0
set joint_limit_um 10.0
set site_um 0.054
set row_um 0.270
set die_limit_um {470.0 255.0}
set area_limit_um2 {95000.0 119850.0}
set sram_halo_um 2.0
set shadow_reach_um 20.0
set top_layer M7
set south_span_um 30.0
set clock_span_um 1.0
set test_box_um {60.0 20.0}
set id_bits {1 2 3 4 5 6 7 8 9 10 11 28 29 30 31}
set spare_share_pct {1.5 3.0}
set spare_reach_um 25.0
set pin_groups {
  west {cmd_* cpl_*}
  east {map_*}
  south {clk rst_n ring_* tck tms tdi tdo trst_n test_mode scan_*}
}
set side_layers {west {M4 M6} east {M4 M6} south {M5}}
set ports {
  clk 1 rst_n 1
  cmd_valid 1 cmd_ready 1 cmd_data 128 cmd_last 1
  cpl_valid 1 cpl_ready 1 cpl_data 128 cpl_last 1
  map_req_valid 1 map_req_ready 1 map_req_data 192
  map_rsp_valid 1 map_rsp_ready 1 map_rsp_data 64
  ring_clk 1 ring_rst_n 1 ring_in_data 8 ring_in_frame 1 ring_out_data 8 ring_out_frame 1
  tck 1 tms 1 tdi 1 tdo 1 trst_n 1
  test_mode 1 scan_en 1 scan_in 16 scan_out 16
}

# VERDICTS
# Every verdict is printed exactly once. One that the check never reached,
# because an input is missing or the check stopped, fails with the reason.
set verdicts {
  settings macros supplies pins/ports pins/edge pins/layers idcode
  spares/share spares/fixed spares/flops spares/reach
  slices/row slices/orientation slices/channel strip/height outline srams/staging srams/list pins/sides
  pins/shadow
}
set given {}
set held 0
set missed 0

proc verdict {name ok text} {
  global held missed given
  dict set given $name 1
  if {$ok} {
    incr held
    puts "PASS $name: $text"
  } else {
    incr missed
    puts "FAIL $name: $text"
  }
}

proc finish {reason} {
  global verdicts given held missed
  foreach name $verdicts {
    if {![dict exists $given $name]} {
      verdict $name 0 $reason
    }
  }
  puts "row floorplan: $held passed, $missed failed"
  exit [expr {$missed > 0}]
}

proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

proc dbu_of {value} {
  global dbu
  expr {round($value * $dbu)}
}

proc layer_number {name} {
  global tech
  [$tech findLayer $name] getRoutingLevel
}

proc orientation_text {orientation} {
  set def_names {R0 N R90 W R180 S R270 E MY FN MX FS MYR90 FE MXR90 FW}
  return "$orientation ([expr {[dict exists $def_names $orientation] ? [dict get $def_names $orientation] : {?}}])"
}

# INPUTS
set absent {}
foreach name {PLATFORM_DIR MACRO_LEFS FLOORPLAN_SCRIPT TOP_LAYER STRIP_HEIGHT DEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    lappend absent "$name is not set"
  }
}
# The strip's target is the layout's setting rounded to whole rows, as the
# floorplan script rounds it.
if {[info exists ::env(STRIP_HEIGHT)] && [string trim $::env(STRIP_HEIGHT)] ne ""} {
  if {[string is double -strict $::env(STRIP_HEIGHT)] && $::env(STRIP_HEIGHT) >= $row_um / 2} {
    set strip_um [format %.3f [expr {round($::env(STRIP_HEIGHT) / $row_um) * $row_um}]]
  } else {
    lappend absent "STRIP_HEIGHT $::env(STRIP_HEIGHT) holds no row"
  }
}
if {![llength $absent]} {
  set platform $::env(PLATFORM_DIR)
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs {*}$::env(MACRO_LEFS)
  foreach path [concat $lefs [list $::env(FLOORPLAN_SCRIPT) $::env(DEF)]] {
    if {![file readable $path]} {
      lappend absent "$path is missing"
    }
  }
}
if {![llength $absent]} {
  if {[catch {
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $::env(DEF)
  } message] || [ord::get_db_block] eq "NULL"} {
    lappend absent "$::env(DEF) and its LEFs were not read ($message)"
  }
}
if {[llength $absent]} {
  finish "not measured, [join $absent {; }]"
}

# A Tcl error in any section must not pass, so every verdict still open then
# fails with the error.
if {[catch {

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set site [dbu_of $site_um]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

# FLOW SETTINGS
set faults {}
if {$::env(TOP_LAYER) ne $top_layer} {
  lappend faults "the flow routes up to $::env(TOP_LAYER)"
}
set script_file [open $::env(FLOORPLAN_SCRIPT)]
set setting_text [read $script_file]
close $script_file
set signal_layers [expr {[regexp -line -- {^\s*set_routing_layers\s.*-signal\s+(\S+)} $setting_text -> value] ? $value : "none"}]
if {[lindex [split $signal_layers -] end] ne $top_layer} {
  lappend faults "$::env(FLOORPLAN_SCRIPT) routes signals on $signal_layers"
}
verdict settings [expr {![llength $faults]}] \
  [expr {[llength $faults] ? "[join $faults {; }] (target $top_layer)" : "the flow routes up to $::env(TOP_LAYER) and $::env(FLOORPLAN_SCRIPT) routes signals on $signal_layers (target $top_layer)"}]

# MACROS
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    lappend faults "$name outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare $name [$other getName]] < 0 &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $macros] && ![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults "; "] : "[llength $macros] macros fixed inside the die, none overlapping"}]

# SUPPLIES
set faults {}
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
    lappend faults "no special $type net $name"
  }
}
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type] || ![$net isSpecial]} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  lappend faults "[llength $open] supply pins off VDD and VSS: [join [lrange $open 0 5] {, }]"
}
verdict supplies [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults "; "] : "every supply pin is on the special net VDD or VSS"}]

# PORTS
set expected {}
foreach {name width} $ports {
  if {$width == 1} {
    lappend expected $name
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend expected "$name\[$bit\]"
    }
  }
}
set signal_pins [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] eq "SIGNAL" ? $bterm : [continue]}}]
set unplaced {}
foreach name $expected {
  set bterm [$block findBTerm $name]
  set boxes [expr {$bterm eq "NULL" ? {} : [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]}]
  if {![llength $boxes]} {
    lappend unplaced $name
  }
}
set extra [lmap bterm $signal_pins {expr {[$bterm getName] in $expected ? [continue] : [$bterm getName]}}]
set faults {}
if {[llength $unplaced]} {
  lappend faults "[llength $unplaced] of [llength $expected] ports without a placed pin: [join [lrange $unplaced 0 5] {, }]"
}
if {[llength $extra]} {
  lappend faults "[llength $extra] pins that are no port: [join [lrange $extra 0 5] {, }]"
}
verdict pins/ports [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults "; "] : "every one of the [llength $expected] port bits has a placed pin, and no other signal pin"}]

# PIN EDGES AND LAYERS
# A pin's side is the die edge that its box touches.
proc pin_side {box} {
  global die
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

proc pin_group {name} {
  global pin_groups
  dict for {side patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return none
}

set off_edge {}
set wrong_layers {}
set pin_boxes 0
foreach bterm $signal_pins {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_boxes
      set side [pin_side $box]
      if {$side eq "inside"} {
        lappend off_edge [$bterm getName]
      }
      set layer [[$box getTechLayer] getName]
      if {[layer_number $layer] > [layer_number $top_layer] ||
          ([dict exists $side_layers $side] && $layer ni [dict get $side_layers $side])} {
        lappend wrong_layers "[$bterm getName] on $layer at the $side edge"
      }
    }
  }
}
verdict pins/edge [expr {$pin_boxes && ![llength $off_edge]}] \
  [expr {[llength $off_edge] ? "pins off the die edges ([llength $off_edge]): [join [lrange $off_edge 0 5] {, }]" : "$pin_boxes signal pin shapes, each on a die edge"}]
verdict pins/layers [expr {$pin_boxes && ![llength $wrong_layers]}] \
  [expr {[llength $wrong_layers] ? "pins on a wrong layer ([llength $wrong_layers]): [join [lrange $wrong_layers 0 5] {, }]" : "west and east pins on M4 or M6, south pins on M5, none above $top_layer"}]

# IDENTIFICATION CELLS
# Each bit of the IDCODE's manufacturer code and version has a tie-high and a
# tie-low cell side by side, both fixed, and its own net, which one of them
# drives and the TAP reads. All pairs share the top row of the test box at
# the south end of the centre line.
set box_left [expr {$centre - [dbu_of [lindex $test_box_um 0]] / 2}]
set box_right [expr {$centre + [dbu_of [lindex $test_box_um 0]] / 2}]
set box_top [expr {[$die yMin] + [dbu_of [lindex $test_box_um 1]]}]
set faults {}
set bit_nets {}
set id_cells {}
foreach bit $id_bits {
  set pair {}
  foreach {half prefix} {u_high TIEHI u_low TIELO} {
    set inst [$block findInst u_tap.u_idcode.u_bit_$bit.$half]
    if {$inst eq "NULL"} {
      lappend faults "bit $bit has no $half"
    } elseif {![string match $prefix* [[$inst getMaster] getName]]} {
      lappend faults "bit $bit $half is [[$inst getMaster] getName]"
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "bit $bit $half is [$inst getPlacementStatus], not fixed"
    } else {
      lappend pair $inst
    }
  }
  if {[llength $pair] != 2} {
    continue
  }
  lappend id_cells {*}$pair
  lassign $pair high low
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  if {[$high_box yMin] != [$low_box yMin] ||
      ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
    lappend faults "bit $bit's ties are not side by side"
  }
  set driven {}
  foreach inst $pair {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set readers [llength [lsearch -all [lmap other [$net getITerms] {$other isInputSignal}] 1]]
      if {$readers > 0 || [llength [$net getBTerms]] > 0} {
        lappend driven [$net getName]
      }
    }
  }
  if {[llength $driven] != 1} {
    lappend faults "bit $bit drives [llength $driven] nets"
  } elseif {[lsearch -exact $bit_nets [lindex $driven 0]] >= 0} {
    lappend faults "bit $bit shares net [lindex $driven 0]"
  } else {
    lappend bit_nets [lindex $driven 0]
  }
}
set id_rows [lsort -integer -unique [lmap inst $id_cells {[$inst getBBox] yMin}]]
if {[llength $id_rows] > 1} {
  lappend faults "the tie cells stand in [llength $id_rows] rows"
}
set outside [lmap inst $id_cells {
  set box [$inst getBBox]
  expr {[$box xMin] < $box_left || [$box xMax] > $box_right || [$box yMin] < [$die yMin] || [$box yMax] > $box_top ? [$inst getName] : [continue]}
}]
if {[llength $outside]} {
  lappend faults "[llength $outside] tie cells outside the test box: [join [lrange $outside 0 3] {, }]"
}
set row_height [expr {[llength [$block getRows]] ? [[[lindex [$block getRows] 0] getSite] getHeight] : 0}]
if {[llength $id_cells] && [llength $id_rows] == 1 && ![llength $outside] &&
    $box_top - [[[lindex $id_cells 0] getBBox] yMax] >= $row_height} {
  lappend faults "the tie row is not the top row of the test box"
}
set id_text [expr {[llength $id_rows] == 1 ? "in the row at y [um [lindex $id_rows 0]] um" : "in [llength $id_rows] rows"}]
verdict idcode [expr {![llength $faults] && [llength $bit_nets] == [llength $id_bits]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : "[llength $bit_nets] tie pairs fixed side by side $id_text, the top row of the test box x [um $box_left]-[um $box_right] y [um [$die yMin]]-[um $box_top] um, each bit on its own net"}]

# SPARE CELLS
# A group is the cells named spare_GROUP_*, and its place is the middle of
# their box. Every other register must lie within the reach of a group.
# A spare flop takes clk through buffers alone, scan_en and a segment. A top
# segment runs from a slice's scan output through scan flops, SI to QN, and
# lockup latches between clock domains, to the last lockup latch, across the
# buffers and inverters that repair put in.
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
  }
  return $stops
}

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

set cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]
set chained {}
foreach slice [lmap inst $macros {expr {[[$inst getMaster] getName] eq $slice_master ? $inst : [continue]}}] {
  foreach iterm [$slice getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set stops [next_stops [$iterm getNet]]
    while {[llength $stops] == 1} {
      set stop [lindex $stops 0]
      if {[dict exists $chained $stop]} {
        break
      }
      dict set chained $stop 1
      set stops [next_stops [[$stop findITerm [expr {[string match DLL* [[$stop getMaster] getName]] ? "Q" : "QN"}]] getNet]]
    }
  }
}

set kinds [dict create]
set groups [dict create]
set spare_area 0.0
set cell_area 0.0
set faults {}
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
  if {[string match SDFH* $master_name]} {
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
verdict spares/fixed [expr {[dict size $groups] > 0 && ![llength $faults]}] \
  [expr {[llength $faults] ? "[llength $faults] spare cells not fixed: [join [lrange $faults 0 4] {, }]" : [expr {[dict size $groups] ? "every spare cell is fixed" : "no spare cells"}]}]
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
verdict spares/reach [expr {$registers > 0 && [llength $middles] > 0 && $beyond == 0}] \
  [format "%d of %d registers lie over %.0f um from the middle of a spare group, the farthest %s um (%s)" \
    $beyond $registers $spare_reach_um [expr {$worst == Inf ? "Inf" : [format %.1f $worst]}] $worst_name]

# SLICE ROW
set slices {}
set faults {}
foreach name [dict keys $slice_orientations] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
    lappend faults "no $slice_master named $name"
  } else {
    lappend slices $inst
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $slice_master && [$inst getName] ni [dict keys $slice_orientations]} {
    lappend faults "another $slice_master named [$inst getName]"
  }
}
if {[llength $slices] != 4} {
  verdict slices/row 0 [join $faults "; "]
  finish "not measured, [llength $slices] of the four slices found"
}
set row_bottom [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMin}]]
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box yMax] != [$die yMax]} {
    lappend faults "[$inst getName] tops out at [um [$box yMax]], not at the die's top edge"
  }
  if {[$box yMin] != $row_bottom} {
    lappend faults "[$inst getName] stands at y [um [$box yMin]], the row at [um $row_bottom] um"
  }
}
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  if {[[$west getBBox] xMax] > [[$east getBBox] xMin]} {
    lappend faults "[$east getName] does not stand east of [$west getName]"
  }
}
verdict slices/row [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults "; "] : "[join [lmap inst $slices {$inst getName}] {, }] west to east at x [join [lmap inst $slices {um [[$inst getBBox] xMin]}] {, }] um, y [um $row_bottom] to the die's top edge at [um [$die yMax]] um"}]

# Every slice pin must touch the slice's south edge, which faces the strip,
# and the middle of its pins must lie in the half of the slice next to the
# die's centre line.
set faults {}
set found {}
set margins {}
foreach inst $slices {
  set box [$inst getBBox]
  set name [$inst getName]
  set target [dict get $slice_orientations $name]
  lappend found "$name [orientation_text [$inst getOrient]]"
  if {[$inst getOrient] ne $target} {
    lappend faults "$name is [orientation_text [$inst getOrient]], not [orientation_text $target]"
  }
  set xs {}
  set astray 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    lappend xs [$pin xMin] [$pin xMax]
    if {[$pin yMin] != [$box yMin]} {
      incr astray
    }
  }
  if {![llength $xs]} {
    lappend faults "$name has no signal pins"
    continue
  }
  set xs [lsort -integer $xs]
  if {$astray} {
    lappend faults "$astray pins of $name off its south edge"
  }
  set west_of_centre [expr {[$box xMin] + [$box xMax] < 2 * $centre}]
  set cluster [expr {[lindex $xs 0] + [lindex $xs end]}]
  set slice_middle [expr {[$box xMin] + [$box xMax]}]
  if {$west_of_centre ? $cluster <= $slice_middle : $cluster >= $slice_middle} {
    lappend faults "the pins of $name cluster away from the centre line"
  }
  lappend margins [um [expr {$west_of_centre ? [$box xMax] - [lindex $xs end] : [lindex $xs 0] - [$box xMin]}]]
}
verdict slices/orientation [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults "; "] : "[join $found {, }], every pin on the south edge, the clusters [join [lsort -unique $margins] /] um from the inner edge, toward x [um $centre] um"}]

set channels {}
set widths {}
set faults {}
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  set width [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  lappend widths $width
  lappend channels [um $width]
  if {$width > [dbu_of $channel_limit_um] || abs($width - [dbu_of $channel_um]) > $site} {
    lappend faults "[$west getName] and [$east getName] [um $width] um apart"
  }
}
set rows [$block getRows]
set row_top [expr {[llength $rows] ? [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]] : "none"}]
if {$row_top eq "none"} {
  lappend faults "no rows under the slices"
} elseif {$row_top > $row_bottom} {
  lappend faults "rows reach [um [expr {$row_top - $row_bottom}]] um into the slice row"
} elseif {$row_bottom - $row_top > [dbu_of $joint_limit_um]} {
  lappend faults "the strip stops [um [expr {$row_bottom - $row_top}]] um under the slices"
}
set joint none
if {$row_top ne "none"} {
  set joint [um [expr {$row_bottom - $row_top}]]
}
verdict slices/channel [expr {![llength $faults]}] \
  [format "%schannels %s um (at most %.1f, target %.3f within a site), %s um from the slices to the strip (at most %.1f)" \
    [expr {[llength $faults] ? "[join $faults {; }]: " : ""}] [join $channels {, }] $channel_limit_um $channel_um $joint $joint_limit_um]

# STRIP
set faults {}
if {![llength $rows]} {
  verdict strip/height 0 "no rows"
  set strip 0
} else {
  set row_base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set strip [expr {$row_top - $row_base}]
  set row_count [llength [lsort -integer -unique [lmap row $rows {[$row getBBox] yMin}]]]
  set row_fit [expr {$row_height ? round(double($strip) / $row_height) : 0}]
  if {$row_base != [$die yMin]} {
    lappend faults "the lowest row at y [um $row_base]"
  }
  if {$row_top != $row_bottom} {
    lappend faults "the highest row tops out at [um $row_top], the slices stand at [um $row_bottom]"
  }
  if {abs($strip - [dbu_of $strip_um]) > $site} {
    lappend faults "the rows span [um $strip] um"
  }
  if {$row_count != $row_fit} {
    lappend faults "$row_count rows where $row_fit fit"
  }
  verdict strip/height [expr {![llength $faults]}] \
    [format "%srows from y %s to %s um under the slices at %s um, %s um tall (target %s within a site), %d rows of %s um" \
      [expr {[llength $faults] ? "[join $faults {; }]: " : ""}] [um $row_base] [um $row_top] [um $row_bottom] \
      [um $strip] $strip_um $row_count [format %.3f [expr {$row_height / double($dbu)}]]]
}

# OUTLINE
set slice_width [[[lindex $slices 0] getMaster] getWidth]
set slice_height [[[lindex $slices 0] getMaster] getHeight]
set width [expr {4 * $slice_width + [tcl::mathop::+ {*}$widths]}]
set height [expr {$slice_height + $strip}]
set area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
lassign $die_limit_um width_limit height_limit
lassign $area_limit_um2 area_low area_high
set faults {}
if {[$die dx] > [dbu_of $width_limit] || [$die dy] > [dbu_of $height_limit]} {
  lappend faults "over the slot"
}
if {abs([$die dx] - $width) > $site} {
  lappend faults "the die is not as wide as four slices and three channels"
}
if {abs([$die dy] - $height) > $site} {
  lappend faults "the die is not as tall as a slice and the strip"
}
if {$area < $area_low || $area > $area_high} {
  lappend faults "the area is out of bounds"
}
verdict outline [expr {![llength $faults]}] \
  [format "%sdie %s x %s um (slot %.1f x %.1f), four slices and three channels %s um wide, a slice and the strip %s um tall, %.0f um2 (%.0f to %.0f)" \
    [expr {[llength $faults] ? "[join $faults {; }]: " : ""}] [um [$die dx]] [um [$die dy]] $width_limit $height_limit \
    [um $width] [um $height] $area $area_low $area_high]

# SRAMS
# Both stand in the strip against its south edge, the list contexts also
# against the west end, within the floorplan script's halo and a site.
proc sram_verdict {name inst_name master orientation end} {
  global block die centre row_bottom sram_halo_um site
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    verdict $name 0 "no $master named $inst_name"
    return
  }
  set box [$inst getBBox]
  set limit [expr {[dbu_of $sram_halo_um] + $site}]
  set edge_gap [expr {[$box yMin] - [$die yMin]}]
  set faults {}
  if {[$box yMin] < [$die yMin] || [$box yMax] > $row_bottom || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} {
    lappend faults "outside the strip"
  }
  if {$edge_gap > $limit} {
    lappend faults "off the south edge"
  }
  if {$end eq "west"} {
    set end_text "[um [expr {[$box xMin] - [$die xMin]}]] um from the west edge"
    if {[$box xMin] - [$die xMin] > $limit} {
      lappend faults "off the west end"
    }
  } else {
    set end_text "[um [expr {[$box xMin] - $centre}]] um east of the centre line"
    if {[$box xMin] < $centre} {
      lappend faults "not east of the centre line"
    }
  }
  if {[$inst getOrient] ne $orientation} {
    lappend faults "not [orientation_text $orientation]"
  }
  set text [format "%s (%s) %s, %s um from the south edge and %s (halo %.1f um and a site)" \
    $inst_name $master [orientation_text [$inst getOrient]] [um $edge_gap] $end_text $sram_halo_um]
  verdict $name [expr {![llength $faults]}] [expr {[llength $faults] ? "$text: [join $faults {, }]" : $text}]
}
sram_verdict srams/staging u_staging.u_macro fakeram7_64x256 R0 centre
sram_verdict srams/list u_list_contexts.u_macro fakeram7_128x64 MY west

# PIN SIDES
# West and east pins stay within the strip's height, south pins within the
# span around the centre line, and the clock at the centre.
set south_span [dbu_of $south_span_um]
set spans [dict create \
  west [list yMin [$die yMin] yMax $row_bottom] \
  east [list yMin [$die yMin] yMax $row_bottom] \
  south [list xMin [expr {$centre - $south_span}] xMax [expr {$centre + $south_span}]]]
set misplaced {}
set extents {}
set clock_offset none
foreach bterm $signal_pins {
  set name [$bterm getName]
  set group [pin_group $name]
  if {$group eq "none"} {
    lappend misplaced "$name in no group"
    continue
  }
  lassign [dict get $spans $group] low_edge low high_edge high
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side [pin_side $box]
      if {$side ne $group || [$box $low_edge] < $low || [$box $high_edge] > $high} {
        lappend misplaced "$name [expr {$side eq "inside" ? "inside the die" : "on the $side edge"}] at [um [$box xMin]] [um [$box yMin]]"
      }
      if {$name eq "clk"} {
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre)}]
        set clock_offset [expr {$clock_offset eq "none" ? $offset : max($offset, $clock_offset)}]
      }
      dict lappend extents $group [$box $low_edge] [$box $high_edge]
    }
  }
}
if {$clock_offset eq "none"} {
  lappend misplaced "no clk pin"
} elseif {$clock_offset > [dbu_of $clock_span_um]} {
  lappend misplaced "clk [um $clock_offset] um off the centre line"
}
set figures {}
dict for {group span} $spans {
  set values [lsort -integer [expr {[dict exists $extents $group] ? [dict get $extents $group] : {}}]]
  set axis [string index [lindex $span 0] 0]
  set reach [expr {[llength $values] ? "[um [lindex $values 0]]-[um [lindex $values end]]" : "none"}]
  lappend figures "$group $axis $reach in [um [lindex $span 1]]-[um [lindex $span 3]]"
}
set clock_text [expr {$clock_offset eq "none" ? "no clk" : "clk [um $clock_offset] um from the centre line (at most $clock_span_um)"}]
verdict pins/sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "pins out of place ([llength $misplaced]): [join [lrange $misplaced 0 5] {; }]" : "pins at [join $figures {, }] um, $clock_text"}]

# PINS IN AN SRAM'S SHADOW
# A pin's wires must not meet an SRAM before they reach the cells: no pin
# stands within an SRAM's span along its edge where the SRAM lies within
# shadow_reach_um of that edge, halo included.
set shadowed {}
set srams_seen 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $slice_master} {
    continue
  }
  incr srams_seen
  set box [$inst getBBox]
  set halo [dbu_of $sram_halo_um]
  set reach [dbu_of $shadow_reach_um]
  set faces [dict create \
    west [list [expr {[$box xMin] - [$die xMin] < $reach}] yMin yMax [$box yMin] [$box yMax]] \
    east [list [expr {[$die xMax] - [$box xMax] < $reach}] yMin yMax [$box yMin] [$box yMax]] \
    south [list [expr {[$box yMin] - [$die yMin] < $reach}] xMin xMax [$box xMin] [$box xMax]]]
  foreach bterm $signal_pins {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set side [pin_side $pin_box]
        if {![dict exists $faces $side]} {
          continue
        }
        lassign [dict get $faces $side] near low_edge high_edge low high
        if {$near && [$pin_box $high_edge] > $low - $halo && [$pin_box $low_edge] < $high + $halo} {
          lappend shadowed "[$bterm getName] on the $side edge behind [$inst getName]"
        }
      }
    }
  }
}
verdict pins/shadow [expr {$srams_seen > 0 && ![llength $shadowed]}] [expr {$srams_seen == 0 ? "no SRAM found" : \
  [llength $shadowed] ? "[llength $shadowed] pins in an SRAM's shadow: [join [lrange $shadowed 0 5] {; }]" : \
  "no pin within the span of the $srams_seen SRAMs along an edge they stand within $shadow_reach_um um of"}]

} message]} {
  finish "not measured, the check stopped: [lindex [split $message \n] 0]"
}

finish "not measured"
