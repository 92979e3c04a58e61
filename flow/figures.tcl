# Figures of a stage, for the run table: timing at each corner, the clock
# tree, hold buffers, SLVT share and utilization.
proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[regexp {^(eco_)?hold_?[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
    set cell_area [expr {$cell_area + $area}]
  }

  set figures [open $::env(REPORTS)/${stage}_figures.txt w]
  puts $figures "cells $cells"
  puts $figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $figures [format "cell_area_um2 %.1f" $cell_area]
  puts $figures [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
  puts $figures [format "utilization_pct %.1f" [expr {100 * [rsz::utilization]}]]
  foreach corner $::env(CORNERS) {
    puts $figures [format "setup_wns_ps_$corner %.1f" [sta::worst_slack -max -corner $corner]]
    puts $figures [format "setup_tns_ps_$corner %.1f" [sta::total_negative_slack -max -corner $corner]]
    puts $figures [format "hold_wns_ps_$corner %.1f" [sta::worst_slack -min -corner $corner]]
    puts $figures [format "hold_tns_ps_$corner %.1f" [sta::total_negative_slack -min -corner $corner]]
    puts $figures [format "clock_latency_ps_$corner %.1f" [mean_clock_arrival clk $corner]]
    puts $figures [format "clock_slew_ps_$corner %.1f" [clock_pin_slew $corner]]
  }
  close $figures

  report_clock_skew > $::env(REPORTS)/${stage}_skew.txt
  report_clock_skew -hold >> $::env(REPORTS)/${stage}_skew.txt
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} > $::env(REPORTS)/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} > $::env(REPORTS)/${stage}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/${stage}_limits.txt
}

# The slowest edge at a register or SRAM clock pin.
proc clock_pin_slew {corner} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_slews -corner $corner $pin}
    foreach {edge times} [lrange $text 1 end] {
      set worst [expr {max($worst, [lindex [split $times :] 1])}]
    }
  }
  return $worst
}
