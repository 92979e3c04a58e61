# TARGETS
set slice_master kve_slice
set slice_orientations {north_west R0 north_east MY south_west MX south_east R180}
set channel_um 10.0
set site_um 0.054
set strip_um 70.2
set strip_rows 260
set staging_master fakeram7_64x256
set list_master fakeram7_128x64
set sram_halo_um 2.0
set top_layer M7
set map_clearance_um 50.0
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

proc finish {} {
  global held missed
  puts "floorplan check: $held held, $missed missed"
  exit [expr {$missed > 0}]
}

proc um {value} {
  global dbu
  format %.2f [expr {$value / double($dbu)}]
}

proc layer_number {name} {
  global tech
  [$tech findLayer $name] getRoutingLevel
}

# Instances sorted by one edge of their boxes.
proc sorted {insts edge} {
  lmap pair [lsort -integer -index 0 [lmap inst $insts {list [[$inst getBBox] $edge] $inst}]] {lindex $pair 1}
}

# INPUTS
set absent {}
foreach name {PLATFORM_DIR MACRO_LEFS FLOORPLAN_SCRIPT TOP_LAYER DEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    lappend absent "$name is not set"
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
  foreach lef $lefs {
    read_lef $lef
  }
  if {[catch {read_def $::env(DEF)} message] || [ord::get_db_block] eq "NULL"} {
    lappend absent "$::env(DEF) was not read ($message)"
  }
}
if {[llength $absent]} {
  verdict inputs 0 [join $absent "; "]
  finish
}

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set site [expr {round($site_um * $dbu)}]

# FLOW SETTINGS
verdict settings/top_layer [expr {$::env(TOP_LAYER) eq $top_layer}] "the flow routes up to $::env(TOP_LAYER), the target is $top_layer"
set setting_text [read [open $::env(FLOORPLAN_SCRIPT)]]
set signal_layers [expr {[regexp -line -- {^\s*set_routing_layers\s.*-signal\s+(\S+)} $setting_text -> value] ? $value : "none"}]
verdict settings/signal_layers [expr {[lindex [split $signal_layers -] end] eq $top_layer}] \
  "the floorplan script routes signals on $signal_layers, the target tops out at $top_layer"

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
verdict macros [expr {![llength $faults]}] \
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
  [expr {[llength $faults] ? [join $faults "; "] : "every one of the [llength $expected] port bits has a placed pin"}]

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
foreach bterm $signal_pins {
  set group [pin_group [$bterm getName]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[pin_side $box] eq "inside"} {
        lappend off_edge [$bterm getName]
      }
      set layer [[$box getTechLayer] getName]
      set allowed [expr {$group eq "none" ? {} : [dict get $side_layers $group]}]
      if {[layer_number $layer] > [layer_number $top_layer] || ($group ne "none" && $layer ni $allowed)} {
        lappend wrong_layers "[$bterm getName] on $layer"
      }
    }
  }
}
verdict pins/edge [expr {![llength $off_edge]}] \
  [expr {[llength $off_edge] ? "[llength $off_edge] pins off the die edges: [join [lrange $off_edge 0 5] {, }]" : "every signal pin touches a die edge"}]
verdict pins/layers [expr {![llength $wrong_layers]}] \
  [expr {[llength $wrong_layers] ? "[llength $wrong_layers] pins on a wrong layer: [join [lrange $wrong_layers 0 5] {, }]" : "west and east pins on M4 or M6, south pins on M5 (the floorplan script's layers)"}]

# SLICES
# The remaining targets are measured from the slices, so without four slices they all fail.
set slices [lmap inst $macros {expr {[[$inst getMaster] getName] eq $slice_master ? $inst : [continue]}}]
if {[llength $slices] != 4} {
  foreach name {slices/grid slices/orientation slices/channel strip/height outline srams/staging srams/list pins/sides} {
    verdict $name 0 "[llength $slices] instances of $slice_master, four are needed"
  }
  finish
}
set by_height [sorted $slices yMin]
lassign [sorted [lrange $by_height 0 1] xMin] south_west south_east
lassign [sorted [lrange $by_height 2 3] xMin] north_west north_east
set corners [dict create north_west $north_west north_east $north_east south_west $south_west south_east $south_east]
set strip_bottom [expr {max([[$south_west getBBox] yMax], [[$south_east getBBox] yMax])}]
set strip_top [expr {min([[$north_west getBBox] yMin], [[$north_east getBBox] yMin])}]

set faults {}
foreach {one other edge} {north_west north_east yMin south_west south_east yMin north_west south_west xMin north_east south_east xMin} {
  set offset [expr {abs([[[dict get $corners $one] getBBox] $edge] - [[[dict get $corners $other] getBBox] $edge])}]
  if {$offset > $site} {
    lappend faults "[[dict get $corners $one] getName] and [[dict get $corners $other] getName] [um $offset] um apart in $edge"
  }
}
if {$strip_top <= $strip_bottom} {
  lappend faults "the north pair does not clear the south pair"
}
verdict slices/grid [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults "; "] : "four slices two by two, the north pair from y [um $strip_top] and the south pair up to y [um $strip_bottom] um, a strip between them"}]

# Every slice pin must touch the slice edge on the strip, and the pin cluster
# must lie in the half of the slice next to the channel.
set faults {}
set found {}
set margins {}
dict for {corner inst} $corners {
  set box [$inst getBBox]
  lappend found "[$inst getName] [$inst getOrient] ($corner)"
  if {[$inst getOrient] ne [dict get $slice_orientations $corner]} {
    lappend faults "[$inst getName] in the $corner is [$inst getOrient], not [dict get $slice_orientations $corner]"
  }
  set xs {}
  set astray 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    lappend xs [$pin xMin] [$pin xMax]
    if {[string match north* $corner] ? [$pin yMin] > [$box yMin] : [$pin yMax] < [$box yMax]} {
      incr astray
    }
  }
  if {![llength $xs]} {
    lappend faults "[$inst getName] has no signal pins"
    continue
  }
  set xs [lsort -integer $xs]
  if {$astray} {
    lappend faults "$astray pins of [$inst getName] off its strip edge"
  }
  set inward [expr {[string match *west $corner] ? [lindex $xs 0] + [lindex $xs end] > [$box xMin] + [$box xMax] : [lindex $xs 0] + [lindex $xs end] < [$box xMin] + [$box xMax]}]
  if {!$inward} {
    lappend faults "the pins of [$inst getName] cluster away from the channel"
  }
  lappend margins [um [expr {[string match *west $corner] ? [$box xMax] - [lindex $xs end] : [lindex $xs 0] - [$box xMin]}]]
}
verdict slices/orientation [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults "; "] : "[join $found {, }], every pin on the strip edge, the clusters [join [lsort -unique $margins] /] um from the channel"}]

set channels {}
set faults {}
foreach {pair west east} [list north $north_west $north_east south $south_west $south_east] {
  set width [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  lappend channels "$pair [um $width] um"
  if {abs($width - $channel_um * $dbu) > $site} {
    lappend faults "$pair pair [um $width] um apart"
  }
}
verdict slices/channel [expr {![llength $faults]}] \
  [expr {[llength $faults] ? "[join $faults {; }] (target $channel_um um within a site of $site_um um)" : "channels [join $channels {, }] (target $channel_um um within a site)"}]

# STRIP
set strip [expr {$strip_top - $strip_bottom}]
set row_positions {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_bottom && [$box yMax] <= $strip_top} {
    dict set row_positions [$box yMin] 1
  }
}
verdict strip/height [expr {$strip == round($strip_um * $dbu) && [dict size $row_positions] == $strip_rows}] \
  "the strip is [um $strip] um tall with [dict size $row_positions] rows (target $strip_um um, $strip_rows rows)"

# OUTLINE
set width [expr {2 * [[$north_west getMaster] getWidth] + [[$north_east getBBox] xMin] - [[$north_west getBBox] xMax]}]
set height [expr {2 * [[$north_west getMaster] getHeight] + $strip}]
verdict outline [expr {abs([$die dx] - $width) <= $site && abs([$die dy] - $height) <= $site}] \
  "die [um [$die dx]] x [um [$die dy]] um, two slices and the channel [um $width] um wide, two slices and the strip [um $height] um tall"

# SRAMS
# Each stands in the strip against one long edge and one end. The halo it keeps
# from both and its orientation are the floorplan script's choices.
proc sram_verdict {name master orientation strip_edge die_end} {
  global block die strip_bottom strip_top sram_halo_um site dbu
  set found [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    verdict $name 0 "[llength $found] instances of $master, one is needed"
    return
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set edge_gap [expr {$strip_edge eq "north" ? $strip_top - [$box yMax] : [$box yMin] - $strip_bottom}]
  set end_gap [expr {$die_end eq "east" ? [$die xMax] - [$box xMax] : [$box xMin] - [$die xMin]}]
  set limit [expr {round($sram_halo_um * $dbu) + $site}]
  set faults {}
  if {[$box yMin] < $strip_bottom || [$box yMax] > $strip_top} {
    lappend faults "outside the strip"
  }
  if {$edge_gap > $limit} {
    lappend faults "off the strip's $strip_edge edge"
  }
  if {$end_gap > $limit} {
    lappend faults "off the $die_end end"
  }
  if {[$inst getOrient] ne $orientation} {
    lappend faults "not $orientation"
  }
  set text [format "%s (%s) %s, %s um from the strip's %s edge and %s um from the die's %s edge (the floorplan script's %s and %.1f um halo, within a site)" \
    [$inst getName] $master [$inst getOrient] [um $edge_gap] $strip_edge [um $end_gap] $die_end $orientation $sram_halo_um]
  verdict $name [expr {![llength $faults]}] [expr {[llength $faults] ? "$text: [join $faults {, }]" : $text}]
}
sram_verdict srams/staging $staging_master R0 north east
sram_verdict srams/list $list_master MY south west

# PIN SIDES
# Clock, reset, ring, TAP and scan pins come up the channel between the south
# slices. The east pins stop short of the staging SRAM, a limit of the
# floorplan script.
set spans [dict create \
  west [list yMin $strip_bottom yMax $strip_top] \
  east [list yMin $strip_bottom yMax [expr {$strip_top - round($map_clearance_um * $dbu)}]] \
  south [list xMin [[$south_west getBBox] xMax] xMax [[$south_east getBBox] xMin]]]
set misplaced {}
set extents {}
foreach bterm $signal_pins {
  set group [pin_group [$bterm getName]]
  if {$group eq "none"} {
    lappend misplaced "[$bterm getName] in no group"
    continue
  }
  lassign [dict get $spans $group] low_edge low high_edge high
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[pin_side $box] ne $group || [$box $low_edge] < $low || [$box $high_edge] > $high} {
        set side [pin_side $box]
        lappend misplaced "[$bterm getName] [expr {$side eq "inside" ? "inside the die" : "on the $side edge"}] at [um [$box xMin]] [um [$box yMin]]"
      }
      dict lappend extents $group [$box $low_edge] [$box $high_edge]
    }
  }
}
set figures {}
dict for {group span} $spans {
  set values [lsort -integer [expr {[dict exists $extents $group] ? [dict get $extents $group] : {}}]]
  set axis [string index [lindex $span 0] 0]
  set reach [expr {[llength $values] ? "[um [lindex $values 0]]-[um [lindex $values end]]" : "none"}]
  lappend figures "$group $axis $reach in [um [lindex $span 1]]-[um [lindex $span 3]]"
}
verdict pins/sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins out of place: [join [lrange $misplaced 0 5] {; }]" : "pins at [join $figures {, }] um (the east limit, $map_clearance_um um under the strip's north edge, is the floorplan script's)"}]

# IDENTIFICATION CELLS
# Each bit of the IDCODE's manufacturer code and version has a tie-high and a
# tie-low cell side by side in one row, both fixed, and its own net, which
# one of them drives and the TAP reads.
set faults {}
set bit_nets {}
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
verdict idcode [expr {![llength $faults] && [llength $bit_nets] == [llength $id_bits]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : "[llength $bit_nets] tie pairs fixed side by side, each bit on its own net"}]

# SPARE CELLS
# A group is the cells named spare_GROUP_*, and its place is the middle of
# their box. Every other register must lie within the reach of a group.
# Spare inputs are held by the group's tie cells, gate outputs stay open,
# and a spare flop takes clk through buffers alone, scan_en and a segment.
# A top segment runs from a slice's scan output through scan flops, SI to
# QN, and lockup latches between clock domains, to the last lockup latch,
# across the buffers and inverters that repair put in.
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

set cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]
set chained {}
foreach slice $slices {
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

finish
