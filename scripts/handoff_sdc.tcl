set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set label "handoff_sdc $design $mode $corner"

foreach input [concat $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(MACRO_LEFS) $::env(MACRO_LIBS)] {
  if {![file exists $input]} {
    puts "FAIL $label: missing input $input"
    exit 1
  }
}

# LIBRARIES
# The macros' abstracts are read as well: the mean clock arrival leaves out
# the registers of block masters, and only the database knows which these are.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# NETLIST AND PARASITICS
# As in sign-off, one corner a session and the parasitics ahead of the
# constraints, which measure the clock arrivals when they are read.
read_verilog $::env(NETLIST)
if {[catch {link_design $design} error]} {
  puts "FAIL $label: the netlist does not link ($error)"
  exit 1
}
read_spef $::env(SPEF)

# READ BACK
# The stand-alone file is read with the plain timer, and what it holds is
# written out to be compared with the generating session's.
if {[info exists ::env(READ_BACK)]} {
  if {[catch {read_sdc $::env(SDC)} error]} {
    puts "FAIL $label: $::env(SDC) cannot be read alone ($error)"
    exit 1
  }
  set_cmd_units -time ns -capacitance fF -resistance kohm
  write_sdc -no_timestamp -digits 6 $::env(READ_BACK)
  puts "PASS $label: $::env(SDC) read alone"
  exit 0
}

# Sign-off's session declares the tree built, so at_mean_arrival measures it.
set ::clock_tree_built 1

# SIGN-OFF'S REFERENCE REGISTERS
# The file names the register that sign-off's reading picked for each clock.
# The plain timer takes no rising edge through a clock gate whose test enable
# is held at 1, so with scan_en high it leaves the gated registers out of the
# mean and can pick another register than sign-off, which times them.
set signoff_references {}
if {![file exists $::env(SIGNOFF_TABLE)]} {
  puts "FAIL $label: sign-off left no timing table in $::env(SIGNOFF_TABLE)"
  exit 1
}
foreach row [split [read [open $::env(SIGNOFF_TABLE)]] "\n"] {
  set fields [split $row "\t"]
  if {[lindex $fields 0] eq "reference"} {
    dict set signoff_references [lindex $fields 1] [lindex $fields 2]
  }
}

# INPUT DELAYS
# Sign-off's sdc.tcl sets a referenced input delay with -add_delay on a port
# that already has them against several clocks, so the flag that reaches the
# timer is recorded for each command. The timer's own command takes it as
# its ninth argument.
rename ::sta::set_input_delay_cmd ::sta::plain_input_delay_cmd
set added 0
proc ::sta::set_input_delay_cmd {args} {
  if {[lindex $args 8]} { set ::added 1 }
  ::sta::plain_input_delay_cmd {*}$args
}

# FLATTENING
# Every command runs as sign-off would run it. Sourced constraint files are
# inlined, other sourced files are run and left out, at_mean_arrival is
# replaced by the clock and pin it returned, and the port budgets that use
# them are written out with their values.
set generator [info script]
set root [file dirname [file normalize $::env(SDC)]]
set checkout [pwd]
set inlined {}
set references {}
set collections {}
set lines {}

proc relative {path} {
  set path [file normalize $path]
  if {[string first $::checkout/ $path] == 0} {
    return [string range $path [string length $::checkout/] end]
  }
  return [file tail $path]
}

proc propagated {} {
  lsort [lmap clock [all_clocks] { if {[$clock is_propagated]} { get_name $clock } else continue }]
}

# Words of a command as written, with braces and brackets kept.
proc words {command} {
  set found {}
  set word ""
  foreach piece [regexp -all -inline {\S+} $command] {
    append word [expr {$word eq "" ? "" : " "}] $piece
    if {[info complete $word]} {
      lappend found $word
      set word ""
    }
  }
  return $found
}

proc value {word} {
  set value [uplevel #0 [list subst $word]]
  if {[string is double -strict $value]} {
    set short [format %.6g $value]
    if {abs($short - $value) <= 1e-9 * abs($value)} { return $short }
  }
  return $value
}

# Runs a command in the session and returns what it set beyond itself.
proc run {command file} {
  set before [propagated]
  set ::added 0
  if {[catch {uplevel #0 $command} error]} {
    puts "FAIL $::label: [relative $file]: $error in: $command"
    exit 1
  }
  set after [propagated]
  if {$after eq $before} { return {} }
  return [list "# Sign-off's reading propagates the clocks here, to measure their arrivals." \
    "set_propagated_clock \[get_clocks {$after}\]"]
}

proc flatten {file} {
  lappend ::inlined [relative $file]
  set stream [open $file]
  set text [read $stream]
  close $stream
  set caller [info script]
  info script $file
  set command ""
  foreach line [split [string trimright $text \n] \n] {
    append command $line
    if {![info complete $command] || [string index $line end] eq "\\"} {
      append command \n
      continue
    }
    statement $command $file
    set command ""
  }
  info script $caller
}

proc statement {command file} {
  set trimmed [string trim $command]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    lappend ::lines $command
    return
  }
  set words [words $trimmed]
  lassign $words name first second

  if {$name eq "source"} {
    set path [file normalize [uplevel #0 [list subst [lindex $words end]]]]
    if {[file dirname $path] eq $::root} {
      lappend ::lines "" "# [relative $path]"
      flatten $path
    } else {
      lappend ::lines {*}[run [list source $path] $file]
    }
    return
  }

  if {$name eq "set" && [string match {*info script*} $second]} {
    lappend ::lines {*}[run $trimmed $file]
    return
  }

  if {$name eq "set" && [string match {\[at_mean_arrival *} $second]} {
    set extra [run $trimmed $file]
    set result [set ::$first]
    set clock [lindex $result [expr {[lsearch -exact $result -clock] + 1}]]
    set at [lsearch -exact $result -reference_pin]
    if {$at < 0} {
      puts "FAIL $::label: at_mean_arrival $clock found no register, so the budgets would count from the clock's edge"
      exit 1
    }
    set pin [get_full_name [lindex $result $at+1]]
    if {![dict exists $::signoff_references $clock]} {
      puts "FAIL $::label: sign-off's reading names no reference register for $clock"
      exit 1
    }
    if {[dict get $::signoff_references $clock] ne $pin} {
      puts "NOTE $::label: the plain timer picked $pin for $clock, and sign-off [dict get $::signoff_references $clock]"
      set pin [dict get $::signoff_references $clock]
    }
    if {[regexp {[{}\\]} $pin] || [get_full_name [get_pins -quiet $pin]] ne $pin} {
      puts "FAIL $::label: the reference pin $pin of $clock cannot be named back"
      exit 1
    }
    dict set ::references $first "-clock $clock -reference_pin \[get_pins {$pin}\]"
    lappend ::lines "# $clock counts from $pin, the register that sign-off found nearest its mean arrival at $::code" {*}$extra
    return
  }

  if {$name eq "set" && [regexp {^\[(get|all)_} $second]} {
    dict set ::collections $first $second
  }

  set budget 0
  set written {}
  foreach word $words {
    if {[regexp {^\{\*\}\$(\w+)$} $word -> variable] && [dict exists $::references $variable]} {
      lappend written [dict get $::references $variable]
      set budget 1
    } else {
      lappend written $word
    }
  }
  if {$budget} {
    set written [lmap word $written {
      if {[regexp {^\$(\w+)$} $word -> variable] && [dict exists $::collections $variable]} {
        dict get $::collections $variable
      } elseif {[regexp {^(\$\w+|\[expr .*\])$} $word]} {
        value $word
      } else {
        set word
      }
    }]
  }
  set extra [run $trimmed $file]
  if {$name eq "set_input_delay" && $::added && "-add_delay" ni $written} {
    set written [linsert $written 1 -add_delay]
  }
  lappend ::lines [expr {$budget || $::added ? [join $written] : $command}] {*}$extra
}

flatten [file normalize $::env(SDC)]

# Collections that only the port budgets used are written out there.
set kept {}
foreach line $lines {
  if {[regexp {^set (\w+) \[(get|all)_} $line -> variable] && ![regexp "\\\$$variable\\M" [join $lines \n]]} continue
  if {[string trim $line] eq "" && [string trim [lindex $kept end]] eq ""} continue
  lappend kept $line
}

# OUTPUT
proc comment {text} {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 118} {
      lappend lines $line
      set line "#"
    }
    append line " " $word
  }
  lappend lines $line
}

set sources [lrange $inlined 1 end]
set netlist [file tail [file dirname $::env(NETLIST)]]/[file tail $::env(NETLIST)]
set parasitics [file tail [file dirname $::env(SPEF)]]/[file tail $::env(SPEF)]
set views [lmap lib $::env(MACRO_LIBS) {
  expr {[string match */lib/NLDM/* $lib] ? [file tail $lib] : "[file tail [file dirname $lib]]/[file tail $lib]"}
}]
set header [concat \
  [comment "Generated by $generator from [lindex $inlined 0] and the files that it sources: [join $sources {, }]."] \
  [comment "Mode $mode of $design at the $corner corner ($code). Each port budget counts from the register that\
    at_mean_arrival of the sign-off installation picked on the netlist $netlist with the parasitics $parasitics,\
    the kit's $code cells and [join [lrange $views 0 end-1] {, }] and [lindex $views end]."]]
set stream [open $::env(OUTPUT) w]
puts $stream [join [concat $header [list ""] $kept] \n]
close $stream

# What the session holds, for a diff against the file read alone.
if {[info exists ::env(EFFECTIVE)]} {
  set_cmd_units -time ns -capacitance fF -resistance kohm
  write_sdc -no_timestamp -digits 6 $::env(EFFECTIVE)
}
puts "PASS $label: [relative $::env(OUTPUT)] from [llength $inlined] files, [dict size $references] reference pins"
