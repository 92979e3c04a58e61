source flow/common.tcl
source $::env(TOOL_SETTINGS)
file delete $::env(REPORTS)/cut.txt

# STRIP
# The strip is the tallest band of the die that no slice covers: under the
# row of slices in the derivative, between the pairs in A.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "kve_slice" ? $inst : [continue]}}]
set edges [list [$die yMin] [$die yMax]]
foreach inst $slices {
  lappend edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
set edges [lsort -integer -unique $edges]
set strip_bottom 0
set strip_top 0
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  set covered 0
  foreach inst $slices {
    if {[[$inst getBBox] yMin] <= $low && [[$inst getBBox] yMax] >= $high} {
      set covered 1
    }
  }
  if {!$covered && $high - $low > $strip_top - $strip_bottom} {
    set strip_bottom $low
    set strip_top $high
  }
}
if {![llength $slices] || $strip_top <= $strip_bottom} {
  puts "FAIL cut: no strip found, [llength $slices] slices on a die [expr {[$die dy] / double($dbu)}] um tall"
  exit 1
}

# TRACKS
# A cut's tracks are those of the east-west layers over the strip's height,
# less the adjustment of each layer.
set adjustments [dict create]
foreach layer {M2 M3 M4 M5 M6 M7} {
  dict set adjustments $layer $::env(ROUTING_ADJUSTMENT)
}
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  dict set adjustments $layer $adjustment
}
set layers {M2 M4 M6}
set tracks 0.0
set layer_tracks {}
foreach layer $layers {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set ys {}
  if {$grid ne "NULL"} {
    foreach y [lsort -integer -unique [$grid getGridY]] {
      if {$y >= $strip_bottom && $y <= $strip_top} {
        lappend ys $y
      }
    }
  }
  if {![llength $ys]} {
    puts "FAIL cut: no $layer tracks across the strip"
    exit 1
  }
  dict set track_ys $layer $ys
  set usable [expr {[llength $ys] * (1.0 - [dict get $adjustments $layer])}]
  set tracks [expr {$tracks + $usable}]
  lappend layer_tracks "$layer [llength $ys] ([format %.0f $usable] usable)"
}

# GLOBAL ROUTE
# The placed strip is routed globally with the layer adjustments of the
# flow's own global route, to find the busiest east-west cut before the
# outline is frozen.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(ROUTING_ADJUSTMENT)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $::env(REPORTS)/cut_congestion.rpt
file delete $congestion
global_route -verbose -congestion_iterations 100 -congestion_report_file $congestion
set overflow [expr {[file exists $congestion] ? [file size $congestion] : 0}]

# BLOCKED TRACKS
# A track is taken where a wire of the layer's width on it would overlap a
# macro's obstruction on that layer, a routing blockage or a supply wire:
# the followpins on M2 and the grid's straps on M6. The macros' halos keep
# cells out but not wires, so they stay free, as they are for the router.
set shapes [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $layers} {
      set box [$obstruction getBox]
      $transform apply $box
      set owner [expr {[$box yMax] > $strip_bottom && [$box yMin] < $strip_top ? [$inst getName] : ""}]
      dict lappend shapes [$layer getName] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $owner]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $layers} {
    dict lappend shapes [$layer getName] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] {}]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $layers} {
        dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] {}]
      }
    }
  }
}

# Each shape becomes the span of track indices that it takes.
set spans [dict create]
foreach layer $layers {
  set ys [dict get $track_ys $layer]
  set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
  dict set spans $layer {}
  foreach shape [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}] {
    lassign $shape left right bottom top owner
    set first [expr {[lsearch -integer -sorted -bisect $ys [expr {$bottom - $half}]] + 1}]
    set last [lsearch -integer -sorted -bisect $ys [expr {$top + $half - 1}]]
    if {$first <= $last} {
      dict lappend spans $layer [list $left $right $first $last $owner]
    }
  }
}

# CUTS
# A net crosses the cut at x when one of its guides on an east-west layer
# spans x.
set step [expr {round(2.0 * $dbu)}]
set cut_count [expr {[$die xMax] / $step + 1}]
set crossings [lrepeat $cut_count 0]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni $layers} {
      continue
    }
    set box [$guide getBox]
    lappend guides [list [$box xMin] [$box xMax]]
  }
  if {![llength $guides]} {
    continue
  }
  incr nets
  set crossed {}
  foreach guide $guides {
    lassign $guide low high
    for {set cut [expr {$low / $step + 1}]} {$cut * $step < $high} {incr cut} {
      dict set crossed $cut 1
    }
  }
  foreach cut [dict keys $crossed] {
    lset crossings $cut [expr {[lindex $crossings $cut] + 1}]
  }
}

# FREE TRACKS
set report [open $::env(REPORTS)/cut.txt w]
puts $report "# x_um nets free_tracks usable_free_tracks share_pct"
set cuts [dict create]
set busiest 0
set busiest_cut 0
set densest_cut 0
set densest_share -1.0
for {set cut 0} {$cut < $cut_count} {incr cut} {
  set x [expr {$cut * $step}]
  set free 0
  set usable 0.0
  set layer_free {}
  set owners {}
  foreach layer $layers {
    set taken {}
    foreach span [dict get $spans $layer] {
      lassign $span left right first last owner
      if {$left <= $x && $x <= $right} {
        lappend taken [list $first $last]
        if {$owner ne "" && $owner ni $owners} {
          lappend owners $owner
        }
      }
    }
    set blocked 0
    set reach -1
    foreach range [lsort -integer -index 0 $taken] {
      lassign $range first last
      if {$last > $reach} {
        incr blocked [expr {$last - max($first, $reach + 1) + 1}]
        set reach $last
      }
    }
    set count [expr {[llength [dict get $track_ys $layer]] - $blocked}]
    incr free $count
    set usable [expr {$usable + $count * (1.0 - [dict get $adjustments $layer])}]
    lappend layer_free "$layer $count of [llength [dict get $track_ys $layer]]"
  }
  if {$usable <= 0.0} {
    close $report
    file delete $::env(REPORTS)/cut.txt
    puts [format "FAIL cut: no free tracks at x = %.1f um" [expr {$x / double($dbu)}]]
    exit 1
  }
  set nets_here [lindex $crossings $cut]
  set share [expr {100.0 * $nets_here / $usable}]
  dict set cuts $cut [list $nets_here $usable $share [join $layer_free {, }] $owners]
  puts $report [format "%.1f %d %d %.0f %.1f" [expr {$x / double($dbu)}] $nets_here $free $usable $share]
  if {$nets_here > $busiest} {
    set busiest $nets_here
    set busiest_cut $cut
  }
  if {$share > $densest_share} {
    set densest_share $share
    set densest_cut $cut
  }
}
close $report

# SUMMARY
puts [format "strip %.2f um tall, east-west tracks across it: %s, %.0f usable in all" \
  [expr {($strip_top - $strip_bottom) / double($dbu)}] [join $layer_tracks {, }] $tracks]
puts [format "busiest east-west cut: %d nets at x = %.1f um, %.0f%% of the usable tracks; %d routed nets; overflow report %d bytes" \
  $busiest [expr {$busiest_cut * $step / double($dbu)}] [expr {100.0 * $busiest / $tracks}] $nets $overflow]
foreach {title cut} [list "by share of free tracks" $densest_cut "by nets" $busiest_cut] {
  lassign [dict get $cuts $cut] nets_here usable share layer_free owners
  puts [format "busiest cut %s: %d nets at x = %.1f um, %.1f%% of its %.0f usable free tracks (%.1f%% of all usable tracks); free %s%s" \
    $title $nets_here [expr {$cut * $step / double($dbu)}] $share $usable [expr {100.0 * $nets_here / $tracks}] \
    $layer_free [expr {[llength $owners] ? "; across [join $owners {, }]" : ""}]]
}
