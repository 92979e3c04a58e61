source flow/common.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

# SRAM CLOCK GATES
# Each SRAM is clocked through the gate in its wrapper. The tree builder would
# put the gates on a tree of their own, clocked apart from the registers, so
# they come off the clock before the tree and are hung on the register tree
# after it.
# The wrapper's gate is the smallest, and an SRAM's 25 fF clock pin wants a
# strong one: it is swapped for CTS_SRAM_GATE, of the same function.
set clock_net [$block findNet clk]
set sram_gate_master [[ord::get_db] findMaster $::env(CTS_SRAM_GATE)]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    [$gate findITerm CLK] disconnect
    $gate swapMaster $sram_gate_master
    lappend rams [list $pin $gate]
  }
}

# A tree net above which no clock gate stands.
proc ungated {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

# TREE
# The skew bound keeps the builder from spending skew on timing.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SLEW)

# SRAM BRANCHES
# No register lies near the north SRAMs' clock pins, so the nearest leaf
# buffer is up to 90 um away. Each SRAM's gate moves to its clock pin and is
# fed by a driver beside the nearest leaf, from the tree net
# CTS_MACRO_TAP_LEVELS buffers above that leaf, so that the SRAM's clock
# passes as many cells as the registers' clocks do. Leaves behind register
# gates are passed over.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF|DLL)} [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set leaves [$driver getInst] 1
    }
  }
}
set leaves [dict keys $leaves]
set ram_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set ram_buffers {}
foreach ram $rams {
  lassign $ram pin gate
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    set tap [[$leaf findITerm A] getNet]
    if {![ungated $tap]} {
      continue
    }
    for {set level 1} {$level < $::env(CTS_MACRO_TAP_LEVELS)} {incr level} {
      set tap [[[[$tap getFirstOutput] getInst] findITerm A] getNet]
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
      set nearest_tap $tap
    }
  }

  set name [string map {. _} [[$pin getInst] getName]]_clock
  set driver [odb::dbInst_create $block $ram_buffer_master ${name}_driver]
  set wire [odb::dbNet_create $block ${name}_wire]
  $wire setSigType CLOCK
  [$driver findITerm A] connect $nearest_tap
  [$driver findITerm Y] connect $wire
  [$gate findITerm CLK] connect $wire
  set inward [expr {([[$pin getInst] getOrient] eq "MY" ? 2 : -2) * $dbu}]
  $driver setLocation {*}[$nearest getLocation]
  $gate setLocation [expr {$pin_x + $inward}] [expr {$pin_y - $dbu}]
  foreach inst [list $driver $gate] {
    $inst setPlacementStatus PLACED
    lappend ram_buffers [$inst getName]
  }
  puts "clock of [[$pin getInst] getName] from [$nearest_tap getName] by [$nearest getName], [expr {$nearest_distance / double($dbu)}] um away"
}
detailed_placement
set_dont_touch [get_cells $ram_buffers]

# SPARE FLOPS
# Held only now, since the tree builder moves their clock pins.
set_dont_touch [get_cells -filter "ref_name =~ SDFH*" spare_*]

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
