set mode $::env(MODE)
set corner $::env(CORNER)
set session $::env(SESSION)
set label "views_compare $session $mode $corner"
set work $::env(WORK)
file mkdir $work

# INPUTS
lassign [split $session _] part side
if {$part ni {slice port} || $side ni {view flat}} {
  puts "FAIL $label: no such session"
  exit 1
}
set inputs [list $::env(SDC) $::env(TOP_NETLIST)]
if {$side eq "flat"} {
  lappend inputs $::env(TOP_SPEF) $::env(SLICE_NETLIST) $::env(SLICE_SPEF)
} elseif {$part eq "slice"} {
  lappend inputs $::env(TOP_SPEF) $::env(SLICE_LIB)
} else {
  lappend inputs $::env(TOP_LIB)
}
if {$session eq "slice_flat"} {
  lappend inputs $::env(REFERENCES)
}
foreach input [concat $inputs $::env(MACRO_LIBS)] {
  if {![file exists $input]} {
    puts "FAIL $label: missing input $input"
    exit 1
  }
}

# PORT BUDGETS
# Each session reads a copy of the mode's constraints, so that both sides of a
# comparison count the budgets from the same point. Where the budgets come
# from the sign-off helper, it is wrapped: the slice sessions take the
# reference registers that the reading of the views chooses, since a flat
# session would choose a slice register (about 21 ps earlier at SS). Where
# the hand-off names the registers, both slice sessions read them as they
# are. The port sessions count from the clock port in either case, as a chip
# that times the block as one cell would.
set budgets [dict get {slice_view chosen slice_flat pinned port_view port port_flat port} $session]
array set references {}
if {$budgets eq "pinned"} {
  set stream [open $::env(REFERENCES)]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 3 && [lindex $line 0] eq "reference"} {
      set references([lindex $line 1]) [lindex $line 2]
    } elseif {[string trim $line] ne ""} {
      puts "FAIL $label: cannot read '$line' in $::env(REFERENCES)"
      exit 1
    }
  }
  close $stream
}

proc views_compare_budgets {helper} {
  uplevel #0 [list source $helper]
  switch $::budgets {
    chosen {
      if {[info commands ::chosen_mean_arrival] ne ""} { rename ::chosen_mean_arrival "" }
      rename ::at_mean_arrival ::chosen_mean_arrival
      proc ::at_mean_arrival {clock} {
        set words [::chosen_mean_arrival $clock]
        if {[dict exists $words -reference_pin]} {
          set ::references($clock) [get_full_name [dict get $words -reference_pin]]
        }
        return $words
      }
    }
    pinned {
      proc ::at_mean_arrival {clock} {
        if {![info exists ::references($clock)]} { return [list -clock $clock] }
        set pin [get_pins -quiet $::references($clock)]
        if {$pin eq ""} { error "no reference pin $::references($clock)" }
        list -clock $clock -reference_pin $pin
      }
    }
    port {
      proc ::at_mean_arrival {clock} { list -clock $clock }
    }
  }
}

# Copies of every file beside the mode's, which it may source.
set sdc_copy $work/sdc
file mkdir $sdc_copy
set wrapped 0
array set named {}
foreach file [glob -directory [file dirname $::env(SDC)] *.sdc] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  incr wrapped [regsub -all -line {^(\s*)source\s+(/\S*/sdc\.tcl)\s*$} $text {\1views_compare_budgets \2} text]
  if {$budgets eq "port"} {
    regsub -all {\s+-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $text {} text
    if {[string match *-reference_pin* $text]} {
      puts "FAIL $label: a reference pin in $file is not named as \[get_pins {PIN}\]"
      exit 1
    }
  } elseif {[file tail $file] eq [file tail $::env(SDC)]} {
    foreach {-> clock pin} [regexp -all -inline -- {-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^\}]*)\}\]} $text] {
      set named($clock) $pin
    }
  }
  set stream [open $sdc_copy/[file tail $file] w]
  puts -nonewline $stream $text
  close $stream
}
set sdc $sdc_copy/[file tail $::env(SDC)]
foreach clock [lsort [array names named]] {
  puts "NOTE $label: budgets on $clock count from $named($clock), as the constraints name it"
}
if {$budgets ne "port" && $wrapped == 0 && [array size named] == 0} {
  puts "NOTE $label: the budgets name no reference register"
}

# WRAPPER
# A chip's netlist holding the top as one cell, with every port of the top's
# netlist brought out under its own name.
proc write_wrapper {netlist path} {
  set stream [open $netlist]
  set declarations {}
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*module\s+boreray_kve\M} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $stream
  set names [lmap declaration $declarations { lindex $declaration 2 }]
  set stream [open $path w]
  puts $stream "module boreray_kve_chip ([join $names {, }]);"
  foreach declaration $declarations {
    puts $stream "  [join [lsearch -all -inline -not -exact $declaration {}] { }];"
  }
  puts $stream "  boreray_kve u_block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $stream "endmodule"
  close $stream
  llength $declarations
}

# LOADING
# The flat sessions load both netlists as the flat timing check does, with
# the constraints before the parasitics. The reading of the slice views reads
# the parasitics first, as the hand-off reading does, because the budgets
# choose their reference registers on the wires.
set ::clock_tree_built 1
if {$side eq "flat"} {
  set check "views_compare $session"
  set ::env(SDC) $sdc
  source [file dirname [info script]]/flat_load.tcl
} else {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set code [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  set view [expr {$part eq "slice" ? $::env(SLICE_LIB) : $::env(TOP_LIB)}]
  foreach lib [concat $::env(MACRO_LIBS) $view] {
    if {[catch {read_liberty $lib} error]} {
      puts "FAIL $label: cannot read $lib ($error)"
      exit 1
    }
  }
  set cell [expr {$part eq "slice" ? "kve_slice" : "boreray_kve"}]
  if {[get_lib_cells -quiet */$cell] eq ""} {
    puts "FAIL $label: $view has no cell $cell"
    exit 1
  }
  if {$part eq "slice"} {
    read_verilog $::env(TOP_NETLIST)
    set design boreray_kve
  } else {
    set ports [write_wrapper $::env(TOP_NETLIST) $work/wrapper.v]
    if {$ports == 0} {
      puts "FAIL $label: no ports of boreray_kve found in $::env(TOP_NETLIST)"
      exit 1
    }
    read_verilog $work/wrapper.v
    set design boreray_kve_chip
  }
  if {[catch {link_design $design} error]} {
    puts "FAIL $label: the netlist does not link ($error)"
    exit 1
  }
  if {$part eq "slice"} {
    read_spef $::env(TOP_SPEF)
  }
  if {[catch {read_sdc $sdc} error]} {
    puts "FAIL $label: cannot read the constraints ($error)"
    exit 1
  }
  set_propagated_clock [all_clocks]
}

# REFERENCES
if {$budgets eq "chosen"} {
  set stream [open $::env(REFERENCES) w]
  foreach clock [lsort [array names references]] {
    puts $stream "reference $clock $references($clock)"
  }
  close $stream
}
foreach clock [lsort [array names references]] {
  puts "NOTE $label: budgets on $clock count from $references($clock)"
}
if {$part eq "port"} {
  set block [get_cells -quiet u_block]
  if {$block ne "" && [llength [get_pins -of_objects $block]] != [llength [get_ports *]]} {
    puts "FAIL $label: [llength [get_ports *]] ports, but the cell has [llength [get_pins -of_objects $block]] pins"
    exit 1
  }
}

# PATHS
# One line for each class, pin or port and pair of clocks, with the worst
# slack over its paths. A slice pin's paths are told apart by where they
# start and end: a view ends a path into the slice at its input pin and
# starts one out of it at its output pin, where flat timing goes on to the
# slice's registers.
set stream [open $::env(OUT) w]
puts $stream "session\t$session\t$mode\t$corner"
set records 0
array set worst {}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return none }
  get_name $clock
}

proc note_path {kind class pin path} {
  set key [list $kind $class $pin [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} return
  if {![info exists ::worst($key)] || $slack < [lindex $::worst($key) 0]} {
    set ::worst($key) [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

proc paths {delay args} {
  find_timing_paths -path_delay $delay {*}$args -group_path_count 20 -endpoint_path_count 1 -sort_by_slack
}

set kinds {setup max hold min}
if {$part eq "slice"} {
  foreach slice [lsort $::env(SLICES)] {
    if {[get_cells -quiet $slice] eq ""} {
      puts "FAIL $label: the top has no instance $slice"
      exit 1
    }
    foreach pin [get_pins -of_objects [get_cells $slice]] {
      set name [get_full_name $pin]
      if {$name eq "$slice/clk"} continue
      set direction [get_property $pin direction]
      foreach {kind delay} $kinds {
        if {$direction eq "input"} {
          foreach path [paths $delay -through $pin] {
            set end [get_full_name [get_property $path endpoint]]
            set class [expr {$end eq $name || [string match $slice/* $end] ? "into" : "through"}]
            note_path $kind $class $name $path
          }
          if {$side eq "view"} {
            foreach path [paths $delay -to $pin] { note_path $kind into $name $path }
          }
        } elseif {$direction eq "output"} {
          foreach path [paths $delay -through $pin] {
            set start [get_full_name [get_property $path startpoint]]
            set class [expr {[string match $slice/* $start] ? "out" : "through"}]
            note_path $kind $class $name $path
          }
        }
      }
    }
  }
} else {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    foreach {kind delay} $kinds {
      if {$direction eq "input"} {
        foreach path [paths $delay -from $port] { note_path $kind input $name $path }
      } elseif {$direction eq "output"} {
        foreach path [paths $delay -to $port] { note_path $kind output $name $path }
      }
    }
  }
}

# RECORDS
foreach key [lsort [array names worst]] {
  lassign $worst($key) slack start end
  puts $stream [join [list path {*}$key [format %.2f $slack] $start $end] \t]
  incr records
}
puts $stream "end\t$records"
close $stream

if {$records == 0} {
  puts "FAIL $label: no timed paths"
  exit 1
}
puts "PASS $label: $records worst paths written to $::env(OUT)"
