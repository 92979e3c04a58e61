set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# The clock domain of a flop is the first clock net, walking back from its
# clock pin, that no buffer, inverter or clock gate drives.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(ICG|BUF|INV|HB)} [$master getName]]} {
      break
    }
    set input [[$driver getInst] findITerm [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  return [$net getName]
}

# A lockup latch ends the run of one clock domain: it holds the last bit
# through the high phase, so that the next flop may be clocked late.
proc add_lockup {block master name last next_net} {
  set lockup [odb::dbInst_create $block $master $name]
  [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$lockup findITerm D] connect [[$last findITerm QN] getNet]
  [$lockup findITerm Q] connect $next_net
  $lockup setLocation {*}[$last getLocation]
  $lockup setPlacementStatus PLACED
}

# Flops behind one clock gate share a branch of the tree, while the next
# branch may be clocked some picoseconds apart, which a shift path with no
# logic on it must absorb in hold buffers. So each gate's flops are gathered
# at the place of the first of them in the order, and the others keep theirs.
proc gather_gated {order} {
  set groups [dict create]
  foreach flop $order {
    set driver [[[[lindex $flop 0] findITerm CLK] getNet] getFirstOutput]
    set gate ""
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [[$driver getInst] getName]
    }
    dict lappend groups [expr {$gate eq "" ? "flop [[lindex $flop 0] getName]" : "gate $gate"}] $flop
  }
  return [concat {*}[dict values $groups]]
}

# BANDS
# Flops are cut into one band a segment by x. Each segment climbs the west
# half of its band and comes down the east half, so that both ends lie near
# the port edge, and takes one clock domain after the other.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[$inst getLocation] [clock_root [$inst findITerm CLK]]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set segment_count [llength [get_ports scan_in*]]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kve_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]

# ENDS
# In a slice the RTL leaves the scan ports open: the segment runs from
# scan_in to scan_out, whose tie-off driver goes. At the top, chain c's
# segment follows segment c % 4 of slice c / 4, ahead of the SCAN_CFG muxes.
set ends {}
for {set segment 0} {$segment < $segment_count} {incr segment} {
  if {[llength $slices] == 0} {
    set start [$block findBTerm "scan_in\[$segment\]"]
    set x [[$start getBBox] xMin]
    set head [$start getNet]
    set tail [[$block findBTerm "scan_out\[$segment\]"] getNet]
    foreach iterm [$tail getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  } else {
    set start [[$block findInst [lindex $slices [expr {$segment / 4}]]] findITerm "scan_out\[[expr {$segment % 4}]\]"]
    set x [lindex [$start getAvgXY] 1]
    set head [$start getNet]
    set tail [odb::dbNet_create $block "scan_segment_$segment"]
    foreach iterm [$head getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $tail
      }
    }
    foreach bterm [$head getBTerms] {
      $bterm connect $tail
    }
  }
  lappend ends [list $segment $x $head $tail]
}

# CHAINS
# Bands go to the segments in the order of their heads from west to east.
set band_index 0
foreach end [lsort -integer -index 1 $ends] {
  lassign $end segment x head tail
  set first [expr {$band_index * $total / $segment_count}]
  set last [expr {($band_index + 1) * $total / $segment_count - 1}]
  incr band_index
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set up [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $band $half end]]
  set runs [dict create]
  foreach flop [gather_gated [concat $up $down]] {
    dict lappend runs [lindex $flop 3] [lindex $flop 0]
  }

  set previous $head
  set run_index 0
  dict for {root chain} $runs {
    if {$run_index > 0} {
      set next [odb::dbNet_create $block "scan_lockup_${segment}_${run_index}_q"]
      add_lockup $block $lockup_master "scan_lockup_${segment}_$run_index" $last_flop $next
      set previous $next
    }
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
      set last_flop $flop
    }
    incr run_index
  }
  add_lockup $block $lockup_master "scan_lockup_$segment" $last_flop $tail
  puts "scan segment $segment: [llength $band] flops in [dict size $runs] clock domains"
}
