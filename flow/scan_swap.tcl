set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Reset synchronizers and the TAP stay out of scan.
set unscanned {*rst_sync* *reset_sync* *u_tap.*}

# The scan flop has two pins more than the plain one, which swapMaster refuses,
# so each flop is made anew under its own name with its nets.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $unscanned {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr skipped
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops to SDFH, $skipped left out"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of each gate that it infers low. Every gate
# takes scan_en instead, so that the registers behind it shift, and a tie cell
# left with no load goes.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    dict set ties [$net getName] $net
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
}
dict for {name net} $ties {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
  if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
puts "clock gates: $joined test enables joined to scan_en"
