source flow/common.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# REPAIR
# Sign-off wants a buffer between every port and the logic.
buffer_ports -inputs -outputs
# buffer_ports leaves out outputs that case analysis holds constant: the
# functional constraints hold the top's scan_out low through test_mode, and
# sign-off found all 16 with no buffer (run 16). Those get one here.
set serial 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name output_buffer_$serial -net_name output_buffer_net_$serial
  incr serial
}
puts "outputs buffered after buffer_ports: $serial"
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0
# Repair may take out a port's buffer again: scan_in[15], which only two
# SCAN_CFG mux inputs read, lost the one that global placement gave it, and
# sign-off found it with none (run 29). After repair every input but the
# clocks, whose entry buffers come with the tree, gets one if it has none;
# the later stages keep port buffers.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set serial 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0 ||
      ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name input_buffer_$serial -net_name input_buffer_net_$serial
  incr serial
}
puts "inputs buffered after repair: $serial"

# LEGALIZATION
# Repair may put buffers where a channel has no rows, and legalizing moves
# them far, so the limits are checked once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
check_placement

write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} > $::env(REPORTS)/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/place_limits.txt

# FIGURES
# Cells leave out taps and blocks; SLVT is counted against the cells.
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set figures [open $::env(REPORTS)/place_figures.txt w]
puts $figures "cells $cells"
puts $figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "utilization_pct %.1f" [expr {100 * [rsz::utilization]}]]
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $figures
