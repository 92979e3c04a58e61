set label wire_delay
foreach input [list $::env(SPEF) $::env(INPUT)] {
  if {![file exists $input]} {
    puts "FAIL $label: missing input $input"
    exit 1
  }
}
source flow/common.tcl

# PARASITICS
read_spef $::env(SPEF)
set unannotated_report [file rootname $::env(WIRE_DELAY)]_unannotated.txt
report_parasitic_annotation -report_unannotated > $unannotated_report
set stream [open $unannotated_report]
set unannotated {}
set counts 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^Found \d+ } $line]} {
    incr counts
  } elseif {[string trim $line] ne ""} {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
  }
}
close $stream
if {$counts != 2} {
  puts "FAIL $label: cannot read the annotation report $unannotated_report"
  exit 1
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Hold buffers are left out of the repeaters: their delay is set by the
# hold fix and not by the wire, so a path ends at one.
proc repeater {inst} {
  expr {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]] && ![regexp {^(eco_port_|eco_)?hold} [$inst getName]]}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Worst delay of the arcs from one pin to another, as {rise fall} at the
# second pin.
proc worst_edge {from to} {
  set edges [get_timing_edges -from [get_pins $from] -to [get_pins $to]]
  if {[llength $edges] == 0} {
    puts "FAIL $::label: no timing arc from $from to $to"
    exit 1
  }
  set rise 0.0
  set fall 0.0
  foreach edge $edges {
    set rise [expr {max($rise, [get_property $edge delay_max_rise])}]
    set fall [expr {max($fall, [get_property $edge delay_max_fall])}]
  }
  return [list $rise $fall]
}

# PATHS
# A path runs from a logic cell's output through buffers and inverters to
# the first pin that is not a repeater's input. Of every tree, the farthest
# sink reached through at least one repeater and over WIRE_MIN_DISTANCE is
# taken, because that path is the tree's longest repeated wire and one path
# per tree keeps a wide tree's many sinks from weighting the line. A tree
# whose path crosses a net of more than WIRE_MAX_FANOUT loads is left out,
# since its delay follows the load rather than the distance. Delays are
# followed from a rising and from a falling start, each inverter turning
# the edge over, and the later of the two is the path's delay. The root
# cell's own delay is not counted.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_distance $::env(WIRE_MIN_DISTANCE)
set max_fanout $::env(WIRE_MAX_FANOUT)
set paths {}
set constant 0
set wide 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1 || [repeater [[lindex $drivers 0] getInst]]} {
    continue
  }
  set root [lindex $drivers 0]
  set root_pin [pin_name $root]
  if {[llength [get_property [get_pins $root_pin] clocks]]} {
    continue
  }
  set has_repeater 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
      set has_repeater 1
    }
  }
  if {!$has_repeater} {
    continue
  }
  # Case analysis holds the test nets constant, and the timer gives their
  # cells no delay.
  if {[sta::pin_sim_logic_value [get_pins $root_pin]] in {0 1}} {
    incr constant
    continue
  }
  set root_xy [pin_xy $root]

  # Each entry: net, its driver, delay and edge from a rising start, the
  # same from a falling start, repeaters so far, widest net so far.
  set front [list [list $net $root 0.0 rise 0.0 fall 0 0]]
  set best {}
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry stage_net driver rise_delay rise_edge fall_delay fall_edge repeaters widest
    set driver_pin [pin_name $driver]
    if {[dict exists $unannotated [string map {\\ {}} $driver_pin]]} {
      puts "FAIL $label: $driver_pin drives [$stage_net getName] without parasitics"
      exit 1
    }
    set loads [lmap iterm [$stage_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set widest [expr {max($widest, [llength $loads])}]
    foreach load $loads {
      set load_pin [pin_name $load]
      lassign [worst_edge $driver_pin $load_pin] wire_rise wire_fall
      set wire [dict create rise $wire_rise fall $wire_fall]
      set to_rise [expr {$rise_delay + [dict get $wire $rise_edge]}]
      set to_fall [expr {$fall_delay + [dict get $wire $fall_edge]}]
      set inst [$load getInst]
      if {[repeater $inst]} {
        set output [output_iterm $inst]
        if {$output eq "" || [$output getNet] eq "NULL"} {
          continue
        }
        set output_pin [pin_name $output]
        lassign [worst_edge $load_pin $output_pin] cell_rise cell_fall
        if {max($cell_rise, $cell_fall) <= 0.0} {
          puts "FAIL $label: [$inst getName] has no cell delay"
          exit 1
        }
        set cell [dict create rise $cell_rise fall $cell_fall]
        set flip [dict create rise fall fall rise]
        set next_rise [expr {[string match INV* [[$inst getMaster] getName]] ? [dict get $flip $rise_edge] : $rise_edge}]
        set next_fall [expr {[string match INV* [[$inst getMaster] getName]] ? [dict get $flip $fall_edge] : $fall_edge}]
        lappend front [list [$output getNet] $output [expr {$to_rise + [dict get $cell $next_rise]}] $next_rise \
          [expr {$to_fall + [dict get $cell $next_fall]}] $next_fall [expr {$repeaters + 1}] $widest]
        continue
      }
      if {$repeaters == 0} {
        continue
      }
      set load_xy [pin_xy $load]
      set distance [expr {(abs([lindex $load_xy 0] - [lindex $root_xy 0]) + \
        abs([lindex $load_xy 1] - [lindex $root_xy 1])) / double($dbu)}]
      if {$distance >= $min_distance && (![llength $best] || $distance > [lindex $best 1])} {
        set best [list [expr {max($to_rise, $to_fall)}] $distance $repeaters $widest \
          $root_pin [[[$root getInst] getMaster] getName] $load_pin [[$inst getMaster] getName]]
      }
    }
  }
  if {![llength $best]} {
    continue
  }
  if {[lindex $best 3] > $max_fanout} {
    incr wide
    continue
  }
  lappend paths $best
}
if {[llength $paths] < 10} {
  puts "FAIL $label: [llength $paths] repeated paths over $min_distance um, too few for a line"
  exit 1
}

# FIT
# Least squares of path delay against pin-to-pin distance.
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  set position [expr {$fraction * ([llength $sorted] - 1)}]
  set low [expr {int(floor($position))}]
  set high [expr {int(ceil($position))}]
  set weight [expr {$position - $low}]
  expr {(1.0 - $weight) * [lindex $sorted $low] + $weight * [lindex $sorted $high]}
}
set delays [lmap path $paths {lindex $path 0}]
set distances [lmap path $paths {lindex $path 1}]
set count [llength $paths]
set mean_x [expr {[tcl::mathop::+ {*}$distances] / $count}]
set mean_y [expr {[tcl::mathop::+ {*}$delays] / $count}]
set sxx 0.0
set sxy 0.0
foreach x $distances y $delays {
  set sxx [expr {$sxx + ($x - $mean_x) ** 2}]
  set sxy [expr {$sxy + ($x - $mean_x) * ($y - $mean_y)}]
}
set slope [expr {$sxy / $sxx}]
set intercept [expr {$mean_y - $slope * $mean_x}]
set residuals [lmap x $distances y $delays {expr {$y - $intercept - $slope * $x}}]
set squares 0.0
foreach residual $residuals {
  set squares [expr {$squares + $residual ** 2}]
}
set rms [expr {sqrt($squares / ($count - 2))}]
set slope_error [expr {$rms / sqrt($sxx)}]

# TABLE
set table [open $::env(WIRE_PATHS) w]
puts $table "# Generated by scripts/wire_delay.tcl from $::env(INPUT) and $::env(SPEF)"
puts $table "distance_um\tdelay_ps\tresidual_ps\trepeaters\twidest_net\troot\troot_cell\tsink\tsink_cell"
foreach path [lsort -real -index 1 $paths] residual [lmap path [lsort -real -index 1 $paths] {
    expr {[lindex $path 0] - $intercept - $slope * [lindex $path 1]}}] {
  lassign $path delay distance repeaters widest root root_cell sink sink_cell
  puts $table [format "%.2f\t%.2f\t%.2f\t%d\t%d\t%s\t%s\t%s\t%s" $distance $delay $residual $repeaters $widest \
    $root $root_cell $sink $sink_cell]
}
close $table

# SUMMARY
set summary [open $::env(WIRE_DELAY) w]
puts $summary "# Generated by scripts/wire_delay.tcl (make wire-delay) from $::env(INPUT) with $::env(SPEF) at the slow corner."
puts $summary "# One path per repeater tree, root to its farthest sink through buffers and inverters, over $min_distance um pin to pin, on nets of at most $max_fanout loads; the table of paths is $::env(WIRE_PATHS)."
puts $summary [format "paths\t%d" $count]
puts $summary [format "constant_roots_left_out\t%d" $constant]
puts $summary [format "wide_trees_left_out\t%d" $wide]
puts $summary [format "distance_um_min\t%.2f" [quantile $distances 0.0]]
puts $summary [format "distance_um_median\t%.2f" [quantile $distances 0.5]]
puts $summary [format "distance_um_max\t%.2f" [quantile $distances 1.0]]
puts $summary [format "delay_ps_median\t%.2f" [quantile $delays 0.5]]
puts $summary [format "repeaters_median\t%.1f" [quantile [lmap path $paths {lindex $path 2}] 0.5]]
puts $summary [format "fit_ps_per_100um\t%.2f" [expr {100.0 * $slope}]]
puts $summary [format "fit_ps_per_100um_error\t%.2f" [expr {100.0 * $slope_error}]]
puts $summary [format "fit_intercept_ps\t%.2f" $intercept]
puts $summary [format "fit_residual_rms_ps\t%.2f" $rms]
puts $summary [format "fit_residual_p10_ps\t%.2f" [quantile $residuals 0.1]]
puts $summary [format "fit_residual_p90_ps\t%.2f" [quantile $residuals 0.9]]
close $summary
puts [format "wire_delay: %d paths of %.1f to %.1f um, slope %.2f ps per 100 um (standard error %.2f),\
  intercept %.1f ps, residuals %.1f ps rms (p10 %.1f, p90 %.1f)" $count [quantile $distances 0.0] \
  [quantile $distances 1.0] [expr {100.0 * $slope}] [expr {100.0 * $slope_error}] $intercept $rms \
  [quantile $residuals 0.1] [quantile $residuals 0.9]]
