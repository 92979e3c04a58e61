source flow/common.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from the registers. Their pins come off the clock before the tree and
# are hung on the register tree after it.
set clock_net [$block findNet clk]
set rams {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend rams $iterm
    $iterm disconnect
  }
}

# TREE
# The skew bound keeps the builder from spending skew on timing.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SLEW)

# SRAM BRANCHES
# No register lies near the north SRAMs' clock pins, so the nearest leaf
# buffer is up to 90 um away. Hung on a tree net directly, the SRAM's 25 fF
# at the end of that wire cost 140 ps of latency and 97 ps of hold misses.
# Each SRAM gets a driver beside the nearest leaf and a buffer at its pin,
# fed from the tree net CTS_MACRO_TAP_LEVELS buffers above that leaf. With
# two, its clock passes as many buffers as the registers' clocks do.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF|DLL)} [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    dict set leaves [$driver getInst] 1
  }
}
set leaves [dict keys $leaves]
set ram_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set ram_buffers {}
foreach pin $rams {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set tap [[$nearest findITerm A] getNet]
  for {set level 1} {$level < $::env(CTS_MACRO_TAP_LEVELS)} {incr level} {
    set tap [[[[$tap getFirstOutput] getInst] findITerm A] getNet]
  }

  set ram [[$pin getInst] getName]
  set name [string map {. _} $ram]_clock
  set driver [odb::dbInst_create $block $ram_buffer_master ${name}_driver]
  set wire [odb::dbNet_create $block ${name}_wire]
  set buffer [odb::dbInst_create $block $ram_buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $wire setSigType CLOCK
  $net setSigType CLOCK
  [$driver findITerm A] connect $tap
  [$driver findITerm Y] connect $wire
  [$buffer findITerm A] connect $wire
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set inward [expr {([[$pin getInst] getOrient] eq "MY" ? 2 : -2) * $dbu}]
  $driver setLocation {*}[$nearest getLocation]
  $buffer setLocation [expr {$pin_x + $inward}] [expr {$pin_y - $dbu}]
  foreach inst [list $driver $buffer] {
    $inst setPlacementStatus PLACED
    lappend ram_buffers [$inst getName]
  }
  puts "clock of $ram from [$tap getName] by [$nearest getName], [expr {$nearest_distance / double($dbu)}] um away"
}
detailed_placement
set_dont_touch [get_cells $ram_buffers]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which the SDC
# finds once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

write_db $::env(RESULTS)/cts.odb

# REPORTS
estimate_parasitics -placement
source flow/figures.tcl
report_stage cts
