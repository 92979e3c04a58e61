source flow/common.tcl
source $::env(TOOL_SETTINGS)
if {[info exists ::env(BRANCH_ROUTING)] && $::env(BRANCH_ROUTING) ne ""} {
  source $::env(BRANCH_ROUTING)
}
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set root_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set hand_buffers {}

proc add_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A clock buffer placed by hand, which later repairs leave alone.
proc add_buffer {master name input output x y} {
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::hand_buffers $name
  return $inst
}

# A buffer put in ahead of another one, beside it: one step of a delay chain.
proc add_delay {name ahead_of} {
  set input [$ahead_of findITerm A]
  set net [$input getNet]
  set delayed [add_clock_net ${name}_net]
  $input disconnect
  $input connect $delayed
  lassign [$ahead_of getLocation] x y
  add_buffer $::tree_master $name $net $delayed [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Moves every pin of a net to a new net behind an entry buffer at the port.
proc add_entry {port_name master} {
  set port_net [$::block findNet $port_name]
  set net [add_clock_net ${port_name}_tree]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set box [[$::block findBTerm $port_name] getBBox]
  set x [expr {[$box xMin] / double($::dbu)}]
  add_buffer $master ${port_name}_entry $port_net $net $x 5.0
  return $net
}

# Moves the loads of a net behind a chain of buffers at the given points.
proc add_repeaters {net name master points} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set input $net
  set index 0
  foreach point $points {
    incr index
    set output [add_clock_net ${name}_$index]
    add_buffer $master ${name}_repeater_$index $input $output {*}$point
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  return $input
}

# The mean of a clock's arrival at some pins, midway between early and late.
proc arrival {pins corner} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clock arrival at $pin"
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# FENCES
# The unit fences have served the placer. Left in the database, they stop
# OpenROAD's legality check with a range error, so they go.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS AT SYNCHRONIZERS
source flow/top/sync_chains.tcl

# ROOT
# The clock pin stands at the centre of the south edge, where the tree is
# rooted. The die's centre falls in the channel between slices 1 and 2.
set die [$block getDieArea]
set root_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set root_y 4.0
set strip_top [expr {[$die yMax] / double($dbu) - [[[ord::get_db] findMaster kve_slice] getHeight] / double($dbu)}]

# CLOCK PINS OFF THE TREE
# The slices, the SRAMs' clock gates and the ring clock mux come off clk
# before the tree. Each gets a branch of its own from the die centre
# afterwards, balanced by hand, because the tree builder would put the blocks
# and SRAMs on a macro tree clocked apart from the registers. The registers'
# own clock gates stay on the register tree. An SRAM gate is swapped for
# CTS_SRAM_GATE, of the same function, to drive the SRAM's 25 fF clock pin.
set clock_net [$block findNet clk]
set sram_gate_master [[ord::get_db] findMaster $::env(CTS_SRAM_GATE)]
set slice_pins {}
set ram_gates {}
set mux_pin ""
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "kve_slice"} {
    lappend slice_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    set ram ""
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set ram $load
      }
    }
    if {$ram eq ""} {
      continue
    }
    $inst swapMaster $sram_gate_master
    lappend ram_gates [list $ram $inst]
  } elseif {![$master isSequential]} {
    set mux_pin $iterm
  } else {
    continue
  }
  $iterm disconnect
}

# ROOT BUFFERS
# The entry buffer takes the registers' net over from the port and drives the
# root net, from which a root buffer drives the registers and a driver each
# slice.
set register_net [add_entry clk $root_master]
set trunk [add_clock_net clk_trunk]
set centre [add_clock_net clk_centre]
set entry [$block findInst clk_entry]
[$entry findITerm Y] disconnect
[$entry findITerm Y] connect $trunk
add_buffer $root_master clk_centre_buffer $trunk $centre $root_x $root_y
set register_root [add_buffer $root_master clk_registers_root $centre $register_net $root_x $root_y]

# SLICE BRANCHES
# An H-tree along the strip's south half, where the crossbar's wires are
# fewest: a driver at the root feeds a trunk to each pair of slices, which
# splits midway between the pair's clock pins. Every slice is then reached
# over the same wire, so the inner pair needs no delay cells, whose delay
# scales with the corner while wire delay does not. Repeaters stand at most
# BRANCH_STEP um apart, which keeps each stage's wire delay small.
set branch_step $::env(BRANCH_STEP)
proc evenly {from to step} {
  set count [expr {max(1, int(ceil(abs($to - $from) / $step - 1e-6)))}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend points [expr {$from + ($to - $from) * $index / double($count)}]
  }
  return $points
}
set slice_names {}
set pairs [dict create]
foreach pin $slice_pins {
  set slice [[$pin getInst] getName]
  lappend slice_names $slice
  lassign [$pin getAvgXY] found pin_x pin_y
  dict lappend pairs [expr {$pin_x < $root_x * $dbu ? "west" : "east"}] \
    [list $pin $slice [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
}
foreach side [lsort [dict keys $pairs]] {
  set members [dict get $pairs $side]
  set pair_x [expr {([lindex $members 0 2] + [lindex $members end 2]) / 2.0}]
  set trunk_net [add_clock_net ${side}_pair_clock_wire]
  add_buffer $tree_master ${side}_pair_clock_driver $centre $trunk_net $root_x $root_y
  set points [lmap x [evenly $root_x $pair_x $branch_step] {list $x $root_y}]
  set split [add_repeaters $trunk_net ${side}_pair_clock_wire $tree_master $points]
  foreach member $members {
    lassign $member pin slice pin_x pin_y
    set wire [add_clock_net ${slice}_clock_wire]
    set net [add_clock_net ${slice}_clock]
    add_buffer $tree_master ${slice}_clock_driver $split $wire $pair_x $root_y
    set points [concat [lmap x [evenly $pair_x $pin_x $branch_step] {list $x $root_y}] \
      [lmap y [evenly $root_y [expr {$pin_y - 1.5}] $branch_step] {list $pin_x $y}]]
    set points [lrange $points 0 end-1]
    set last [add_repeaters $wire ${slice}_clock_wire $tree_master $points]
    add_buffer $tree_master ${slice}_clock_buffer $last $net $pin_x [expr {$pin_y - 1.5}]
    $pin connect $net
    puts [format "clock of %s: %.1f um along and %.1f um up from the %s split at %.1f um, %d repeaters after %d on the trunk" \
      $slice [expr {abs($root_x - $pair_x) + abs($pair_x - $pin_x)}] [expr {$pin_y - $root_y}] $side $pair_x \
      [llength $points] [llength [evenly $root_x $pair_x $branch_step]]]
  }
}
# The branch nets are held to M6 and M7, whose wire has the least resistance
# under the grid, where the router's own settings allow it.
if {[info commands hold_branch_layers] ne ""} {
  hold_branch_layers [get_nets {*_pair_clock_wire* u_slice_*_clock_wire*}]
} else {
  puts "branch nets: no layer setting for this router, the tree's layers apply"
}

# RING CLOCK IN THE SCAN MODES
# The mux's clk input gets a driver of its own beside the mux, fed from the
# root net and delayed below, so that the ring registers land on the core's
# mean in the scan modes.
set mux_net [add_clock_net ring_scan_clock]
lassign [$mux_pin getAvgXY] found mux_x mux_y
set mux_driver [add_buffer $tree_master ring_scan_clock_driver $trunk $mux_net \
  [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]
$mux_pin connect $mux_net

# RING CLOCK AND TCK ENTRIES
# Both pins stand beside the test box, so the trees are built from a buffer
# at the pin and one beside the ring clock mux.
set ring_entry_net [add_entry ring_clk $tree_master]
set tck_net [add_entry tck $root_master]
set mux [$block findInst u_ring_clock_mux.u_mux]
lassign [$mux getLocation] mux_x mux_y
set ring_net [add_repeaters [[$mux findITerm Y] getNet] ring_clock $tree_master \
  [list [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu) + 0.27}]]]]
set tree_nets [list [$register_net getName] [$ring_net getName] [$tck_net getName]]
# The TAP's falling-edge flops sit behind an inverter of tck.
foreach iterm [$tck_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isSequential] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}
set registers {}
set gated_nets {}
foreach iterm [$register_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clk_registers_root"} {
    continue
  }
  lappend registers $inst
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
detailed_placement

# TREES
# The skew bound keeps the builder from spending skew on timing.
set ::clock_tree_built 1
estimate_parasitics -placement
# The trees behind the register gates come first. The register tree is built
# after them, so that it counts their delay when it balances.
clock_tree_synthesis -clk_nets $gated_nets -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SLEW)
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SLEW)

# SRAM BRANCHES
# As in the slice: a driver beside the nearest leaf buffer, fed from the tree
# net CTS_MACRO_TAP_LEVELS buffers above that leaf, and the SRAM's gate moved
# to its clock pin. Leaves behind register gates are passed over.
set leaves {}
foreach register $registers {
  if {![string match ICG* [[$register getMaster] getName]]} {
    dict set leaves [[[[$register findITerm CLK] getNet] getFirstOutput] getInst] 1
  }
}
set leaves [dict keys $leaves]
foreach ram_gate $ram_gates {
  lassign $ram_gate pin gate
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
  set wire [add_clock_net ${name}_wire]
  lassign [$nearest getLocation] x y
  add_buffer $tree_master ${name}_driver $tap $wire [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  set inward [expr {[[$pin getInst] getOrient] eq "MY" ? 2 : -2}]
  [$gate findITerm CLK] connect $wire
  $gate setLocation [expr {round(($pin_x / double($dbu) + $inward) * $dbu)}] [expr {round(($pin_y / double($dbu) - 1) * $dbu)}]
  $gate setPlacementStatus PLACED
  lappend hand_buffers [$gate getName]
  puts "clock of $ram from [$tap getName] by [$nearest getName], [expr {$nearest_distance / double($dbu)}] um away"
}
detailed_placement

# SLICES AGAINST EACH OTHER
# The branches are equal, so a slice lags the latest only where legalisation
# has moved a repeater far; such a branch's driver is then delayed until every
# slice pin sees the clock within half a buffer of the latest.
set_propagated_clock [all_clocks]
proc slice_arrivals {corner} {
  estimate_parasitics -placement
  lmap slice $::slice_names {arrival [list $slice/clk] $corner}
}
set arrivals [slice_arrivals typical]
puts "slice clock pins before balancing at typical: $arrivals ps"
set skew_step 0.0
set skew_delays 0
for {set round 0} {$round < 12} {incr round} {
  set latest [tcl::mathfunc::max {*}$arrivals]
  set late_ones {}
  foreach slice $slice_names time $arrivals {
    if {$latest - $time > max($skew_step / 2, 8.0)} {
      lappend late_ones $slice
    }
  }
  if {![llength $late_ones]} {
    break
  }
  foreach slice $late_ones {
    incr skew_delays
    add_delay ${slice}_clock_skew_$skew_delays [$block findInst ${slice}_clock_driver]
  }
  detailed_placement
  set before $arrivals
  set arrivals [slice_arrivals typical]
  set skew_step [expr {[lindex $arrivals [lsearch $slice_names [lindex $late_ones 0]]] - [lindex $before [lsearch $slice_names [lindex $late_ones 0]]]}]
}
foreach corner $::env(CORNERS) {
  puts "slice clock pins at $corner: [slice_arrivals $corner] ps"
}
puts "slice balancing buffers: $skew_delays"

# BALANCE ACROSS THE HIERARCHY
# The top's registers are to be clocked when the slices' registers are: at the
# slice pin's arrival plus the slice's own mean register latency. The register
# tree is delayed, or else both pair trunks, by buffers at the centre. A
# buffer moves the gap alike at every corner, so the balance is set where the
# worse of the slow and the fast corner is least. The estimate of placement
# differs from sign-off's extraction: TREE_GAP_OFFSETS adds, per corner, what
# sign-off read beyond it on a routed layout of this tree.
set_propagated_clock [all_clocks]
set slice_latency $::env(SLICE_CLOCK_LATENCY)
set slice_clock_pins [lmap slice $slice_names {string cat $slice /clk}]
set gap_offsets [dict create slow 0.0 fast 0.0]
foreach {corner offset} $::env(TREE_GAP_OFFSETS) {
  dict set gap_offsets $corner $offset
}
proc hierarchy_gap {corner} {
  estimate_parasitics -placement
  set top [mean_clock_arrival clk $corner]
  set slices [expr {[arrival $::slice_clock_pins $corner] + [dict get $::slice_latency $corner]}]
  return [expr {$slices - $top}]
}
proc corner_gaps {} {
  lmap corner {slow fast} {expr {[hierarchy_gap $corner] + [dict get $::gap_offsets $corner]}}
}
# The middle of the two corners' gaps; the worse corner is least when it is 0.
proc gap_middle {gaps} {
  expr {([lindex $gaps 0] + [lindex $gaps 1]) / 2.0}
}
set gaps [corner_gaps]
puts [format "hierarchy gap before balancing: %.1f ps at slow, %.1f ps at fast, with offsets %s" {*}$gaps $gap_offsets]
set delays 0
proc delay_step {side} {
  global delays block register_root
  incr delays
  if {$side eq "registers"} {
    add_delay clk_registers_delay_$delays $register_root
  } else {
    foreach pair {west east} {
      add_delay ${pair}_pair_clock_delay_$delays [$block findInst ${pair}_pair_clock_driver]
    }
  }
  detailed_placement
}
set middle_gap [gap_middle $gaps]
if {abs($middle_gap) > 5} {
  set side [expr {$middle_gap > 0 ? "registers" : "slices"}]
  delay_step $side
  set before $middle_gap
  set gaps [corner_gaps]
  set middle_gap [gap_middle $gaps]
  set step [expr {max(abs($before - $middle_gap), 1.0)}]
  set more [expr {round(abs($middle_gap) / $step)}]
  puts [format "one delay buffer moves the gap by %.1f ps, %d more on the %s side" $step $more $side]
  for {set count 0} {$count < $more && $count < 40} {incr count} {
    delay_step $side
  }
  set gaps [corner_gaps]
}
puts [format "hierarchy gap after balancing: %.1f ps at slow, %.1f ps at fast, offsets included" {*}$gaps]

# The ring registers are clocked through the mux's clk input in the scan modes.
# That input is delayed until the ring registers' latency through the mux, as
# ring_clk gives it, meets the core's mean.
proc ring_gap {corner} {
  estimate_parasitics -placement
  set through [expr {[mean_clock_arrival ring_clk $corner] - [arrival {u_ring_clock_mux.u_mux/A1} $corner]}]
  set scan [expr {[arrival {u_ring_clock_mux.u_mux/B1} $corner] + $through}]
  return [expr {[mean_clock_arrival clk $corner] - $scan}]
}
set ring [ring_gap typical]
puts [format "ring gap before balancing: %.1f ps at typical" $ring]
set ring_delays 0
while {$ring > 8 && $ring_delays < 40} {
  incr ring_delays
  add_delay ring_scan_clock_delay_$ring_delays $mux_driver
  detailed_placement
  set ring [ring_gap typical]
}

foreach corner $::env(CORNERS) {
  puts [format "balance at %s: slices minus top %.1f ps, top minus ring through clk %.1f ps" \
    $corner [hierarchy_gap $corner] [ring_gap $corner]]
}
puts "balancing buffers: $delays on the register or slice side, $ring_delays on the ring clock"
set_dont_touch [get_cells $hand_buffers]

# SPARE FLOPS
# Held only now, since the entry buffer and the tree builder move their clock
# pins.
set_dont_touch [get_cells -filter "ref_name =~ SDFH*" spare_*]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which the SDC
# finds once the tree is built.
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0

# In the scan modes the ring runs on clk through the mux, and its paths to
# and from the core, which the functional constraints leave asynchronous, are
# timed for hold, and so are the ring's inputs, which the tester drives on
# clk. Test mode is set for one more hold repair.
set_case_analysis 1 [get_ports test_mode]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {ring_in_data* ring_in_frame}]
# Nets that test_mode = 0 holds constant get no slew in the system
# constraints, so they are sized here (as at global route).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
# Nets that test_mode itself drives, such as its inverse at the SCAN_CFG
# muxes, are constant in both cases. With test_mode free they get a slew, and
# one with ten loads across the strip read 551 ps at sign-off (run 29).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
read_constraints
set_propagated_clock [all_clocks]
detailed_placement
optimize_mirroring
check_placement

write_db $::env(RESULTS)/cts.odb

# REPORTS
estimate_parasitics -placement
source flow/figures.tcl
report_stage cts
foreach corner $::env(CORNERS) {
  puts [format "after repair at %s: slices minus top %.1f ps, top minus ring through clk %.1f ps" \
    $corner [hierarchy_gap $corner] [ring_gap $corner]]
}
