# Each group gets a tie-high and a tie-low cell of its own. Gate inputs take
# them in turn, and a flop's D takes the low one. A flop is clocked from clk,
# its SE joins scan_en and its SI stays open for the stitch. Outputs stay
# open. The work runs in a proc, so that the floorplan script's own
# variables stay as they were.
proc create_spares {group_count mix ties} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_net [$block findNet clk]
  set scan_enable [$block findNet scan_en]
  lassign [lmap name $ties {$db findMaster $name}] high_master low_master
  foreach {name count} $mix {
    if {[$db findMaster $name] eq "NULL"} {
      error "spare cell $name is not in the kit"
    }
  }

  set spare_count 0
  for {set group 0} {$group < $group_count} {incr group} {
    set high [odb::dbNet_create $block spare_${group}_high]
    set low [odb::dbNet_create $block spare_${group}_low]
    [[odb::dbInst_create $block $high_master spare_${group}_tie_high] findITerm H] connect $high
    [[odb::dbInst_create $block $low_master spare_${group}_tie_low] findITerm L] connect $low
    foreach {name count} $mix {
      set master [$db findMaster $name]
      set kind [string tolower [lindex [split $name x] 0]]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
        incr spare_count
        if {[string match SDFH* $name]} {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm D] connect $low
          [$inst findITerm SE] connect $scan_enable
          continue
        }
        set turn 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect [expr {$turn % 2 ? $high : $low}]
            incr turn
          }
        }
      }
    }
  }
  puts "spare cells: $spare_count in $group_count groups, and [expr {2 * $group_count}] tie cells"
}
create_spares $::env(SPARE_GROUPS) $::env(SPARE_MIX) $::env(SPARE_TIES)
