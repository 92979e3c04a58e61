source flow/common.tcl

# PINS FROM THE REFERENCE LAYOUT
# A second grade keeps the pins of the released top, whose placer put them by
# that top's netlist. Every signal pin takes the layer, shape and place that it
# has in PIN_DEF; the supply pins come from the grid, which is the same.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(PIN_DEF)]
set in_pins 0
set pins [dict create]
set name ""
while {[gets $stream line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != $dbu} {
    error "$::env(PIN_DEF) is in units of 1/$units um, the database in 1/$dbu"
  }
  if {[string match "PINS *" $line]} {
    set in_pins 1
  } elseif {[string match "END PINS*" $line]} {
    break
  } elseif {$in_pins} {
    if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
      if {[string match "*+ SPECIAL*" $line]} {
        set name ""
      }
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      dict set pins $name shape [list $layer $x1 $y1 $x2 $y2]
    } elseif {$name ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
      if {$orient ne "N"} {
        error "pin $name of $::env(PIN_DEF) has orientation $orient"
      }
      dict set pins $name place [list $status $x $y]
    }
  }
}
close $stream

set moved 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $pins $name shape] || ![dict exists $pins $name place]} {
    error "pin $name has no place in $::env(PIN_DEF)"
  }
  lassign [dict get $pins $name shape] layer x1 y1 x2 y2
  lassign [dict get $pins $name place] status x y
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus $status
  dict unset pins $name
  incr moved
}
if {[dict size $pins] > 0} {
  error "pins of $::env(PIN_DEF) not in the design: [dict keys $pins]"
}
puts "pins placed as in $::env(PIN_DEF): $moved"

write_db $::env(RESULTS)/pins.odb
