set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# SEGMENTS
# Flops are cut into one band a segment by x. Each segment climbs the west
# half of its band and comes down the east half, so that both ends lie at the
# south edge beside the ports.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
}
set segment_count [llength [get_ports scan_in*]]
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

for {set segment 0} {$segment < $segment_count} {incr segment} {
  set first [expr {$segment * $total / $segment_count}]
  set last [expr {($segment + 1) * $total / $segment_count - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set up [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $band $half end]]
  set chain [lmap flop [concat $up $down] {lindex $flop 0}]

  # Where the RTL leaves the scan ports open, the segment runs from scan_in to
  # scan_out, whose tie-off driver goes. Else it is cut into the net behind scan_in.
  set head [[$block findBTerm "scan_in\[$segment\]"] getNet]
  set loads [$head getITerms]
  if {[llength $loads] == 0} {
    set tail [[$block findBTerm "scan_out\[$segment\]"] getNet]
    foreach iterm [$tail getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  } else {
    set tail [odb::dbNet_create $block "scan_segment_$segment"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $tail
    }
  }

  # CHAIN
  set previous $head
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # LOCKUP LATCH
  # The latch holds the last bit through the high phase, so that the next
  # segment, on another tree, may be clocked late.
  set end [lindex $chain end]
  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$segment"]
  [$lockup findITerm CLK] connect [[$end findITerm CLK] getNet]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm Q] connect $tail
  $lockup setLocation {*}[$end getLocation]
  $lockup setPlacementStatus PLACED
  puts "scan segment $segment: [llength $chain] flops"
}
