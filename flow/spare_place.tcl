# The index of the centre nearest a point, and its squared distance.
proc nearest_centre {x y centres} {
  set best 0
  set best_distance Inf
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Marks a box as taken in every row that it crosses.
proc take_span {taken_name box bottom_row row_height} {
  upvar $taken_name taken
  set first [expr {max(0, ([$box yMin] - $bottom_row) / $row_height)}]
  set last [expr {([$box yMax] - $bottom_row - 1) / $row_height}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend taken [expr {$bottom_row + $row * $row_height}] [list [$box xMin] [$box xMax]]
  }
}

# The segment of the row at bottom y that holds x0 to x1 free, or nothing.
proc free_segment {rows_at taken y x0 x1} {
  if {![dict exists $rows_at $y]} {
    return {}
  }
  foreach segment [dict get $rows_at $y] {
    lassign $segment sx0 sy0 sx1
    if {$x0 < $sx0 || $x1 > $sx1} {
      continue
    }
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
          return {}
        }
      }
    }
    return $segment
  }
  return {}
}

# The work runs in a proc, so that the floorplan script's own variables stay
# as they were.
proc place_spares {group_count group_rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # ROW AREA
  # Row segments as {xMin yMin xMax yMax orient}, sorted by height. Stacks of
  # rows under 5 um tall, such as clock repeater islands, get no group.
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  }
  set segments [lsort -integer -index 1 $segments]
  set bottom_row [lindex $segments 0 1]
  set row_height [expr {[lindex $segments 0 3] - $bottom_row}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set min_stack [expr {round(5.0 * $dbu)}]

  # Sample points every 2 um across and every seventh row up.
  set step [expr {2 * $dbu}]
  set points {}
  set left [tcl::mathfunc::min {*}[lmap segment $segments {lindex $segment 0}]]
  set right [tcl::mathfunc::max {*}[lmap segment $segments {lindex $segment 2}]]
  for {set x [expr {$left + $step / 2}]} {$x < $right} {incr x $step} {
    set stacks {}
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1} {
        if {[llength $stacks] && [lindex $stacks end 1] == $y0} {
          lset stacks end 1 $y1
        } else {
          lappend stacks [list $y0 $y1]
        }
      }
    }
    foreach stack $stacks {
      lassign $stack bottom top
      if {$top - $bottom < $min_stack} {
        continue
      }
      for {set y [expr {$bottom + $row_height / 2}]} {$y < $top} {incr y [expr {7 * $row_height}]} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] < $group_count} {
    error "spare placement: [llength $points] sample points for $group_count groups"
  }

  # GROUP CENTRES
  # Farthest points first, then k-means, so that the groups share the row
  # area evenly and every point lies near one of them.
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set centres [list [lindex $points [lindex [nearest_centre $mean_x $mean_y $points] 0]]]
  set distances [lmap point $points {lindex [nearest_centre {*}$point $centres] 1}]
  while {[llength $centres] < $group_count} {
    set far [lsearch -exact -real $distances [tcl::mathfunc::max {*}$distances]]
    lassign [lindex $points $far] cx cy
    lappend centres [list $cx $cy]
    set distances [lmap point $points distance $distances {
      expr {min($distance, double([lindex $point 0] - $cx) ** 2 + double([lindex $point 1] - $cy) ** 2)}
    }]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $group_count {0 0 0}]
    foreach point $points {
      set index [lindex [nearest_centre {*}$point $centres] 0]
      lassign [lindex $sums $index] sx sy n
      lset sums $index [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [incr n]]
    }
    set moved 0
    set index 0
    foreach sum $sums {
      lassign $sum sx sy n
      if {$n} {
        set centre [list [expr {$sx / $n}] [expr {$sy / $n}]]
        if {$centre ne [lindex $centres $index]} {
          set moved 1
        }
        lset centres $index $centre
      }
      incr index
    }
    if {!$moved} {
      break
    }
  }
  # A mean can fall off the rows, beside a macro: each centre goes to its
  # nearest sample point.
  set centres [lmap centre $centres {lindex $points [lindex [nearest_centre {*}$centre $points] 0]}]

  # OCCUPIED SPANS
  # Row segments, and the spans that taps, end caps and cells placed so far
  # take in them, both by row bottom.
  set rows_at [dict create]
  foreach segment $segments {
    dict lappend rows_at [lindex $segment 1] $segment
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      take_span taken [$inst getBBox] $bottom_row $row_height
    }
  }
  foreach blockage [$block getBlockages] {
    take_span taken [$blockage getBBox] $bottom_row $row_height
  }

  # PLACEMENT
  # A group's cells fill group_rows rows, widest first into the row with the
  # most room left. The block goes to the free place nearest its centre.
  set placed 0
  set worst_shift 0.0
  for {set group 0} {$group < $group_count} {incr group} {
    set cells [lsort -integer -decreasing -index 1 [lmap inst [$block getInsts] {
      expr {[string match spare_${group}_* [$inst getName]] ? [list $inst [[$inst getMaster] getWidth]] : [continue]}
    }]]
    set lines [lrepeat $group_rows {}]
    set widths [lrepeat $group_rows 0]
    foreach cell $cells {
      set line [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
      lset lines $line [concat [lindex $lines $line] [list [lindex $cell 0]]]
      lset widths $line [expr {[lindex $widths $line] + [lindex $cell 1]}]
    }
    set block_width [tcl::mathfunc::max {*}$widths]

    lassign [lindex $centres $group] cx cy
    set base_x [expr {$left + (($cx - $block_width / 2 - $left) / $site_width) * $site_width}]
    set base_y [expr {$bottom_row + (($cy - $bottom_row) / $row_height - $group_rows / 2) * $row_height}]
    set found {}
    set best Inf
    for {set k 0} {$k <= 200} {incr k} {
      set dy [expr {$k % 2 ? ($k + 1) / 2 : -$k / 2}]
      if {abs($dy) * $row_height >= $best} {
        break
      }
      for {set j 0} {$j <= 2000} {incr j} {
        set dx [expr {$j % 2 ? ($j + 1) / 2 : -$j / 2}]
        set shift [expr {hypot($dx * $site_width, $dy * $row_height)}]
        if {$shift >= $best} {
          break
        }
        set x0 [expr {$base_x + $dx * $site_width}]
        set y0 [expr {$base_y + $dy * $row_height}]
        set rows {}
        for {set line 0} {$line < $group_rows} {incr line} {
          set segment [free_segment $rows_at $taken [expr {$y0 + $line * $row_height}] $x0 [expr {$x0 + [lindex $widths $line]}]]
          if {$segment eq ""} {
            break
          }
          lappend rows $segment
        }
        if {[llength $rows] == $group_rows} {
          set found [list $x0 $rows]
          set best $shift
          break
        }
      }
    }
    if {$found eq ""} {
      error [format "spare placement: no room for group %d near %.1f %.1f um" $group [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    }
    set worst_shift [expr {max($worst_shift, $best / $dbu)}]

    lassign $found x0 rows
    foreach line $lines segment $rows {
      set x $x0
      foreach inst $line {
        $inst setOrient [lindex $segment 4]
        $inst setLocation $x [lindex $segment 1]
        $inst setPlacementStatus FIRM
        take_span taken [$inst getBBox] $bottom_row $row_height
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        incr placed
      }
    }
  }

  # COVERAGE
  # From the sample points to the middle of the nearest group as placed.
  set centres {}
  for {set group 0} {$group < $group_count} {incr group} {
    set boxes [lmap inst [$block getInsts] {expr {[string match spare_${group}_* [$inst getName]] ? [$inst getBBox] : [continue]}}]
    lappend centres [list \
      [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2}] \
      [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2}]]
  }
  set worst 0.0
  foreach point $points {
    set worst [expr {max($worst, [lindex [nearest_centre {*}$point $centres] 1])}]
  }
  puts [format "spare placement: %d cells in %d groups, fixed, up to %.1f um from their aims; every row within %.1f um of a group" \
    $placed $group_count $worst_shift [expr {sqrt($worst) / $dbu}]]
}
place_spares $::env(SPARE_GROUPS) 3

# FREEZE
# The gates, ties and tie nets are held from here on. The flops are held
# once the clock tree is built, since the tree builder moves their clock pins.
set_dont_touch [get_cells -filter "ref_name !~ SDFH*" spare_*]
set_dont_touch [get_nets {spare_*_high spare_*_low}]
