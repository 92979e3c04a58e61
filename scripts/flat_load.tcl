set mode $::env(MODE)
set corner $::env(CORNER)
set slices $::env(SLICES)
set label "$check $mode $corner"

set inputs [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF) $::env(SDC)]
if {[info exists reference_file]} {
  lappend inputs $reference_file
}
foreach input [concat $inputs $::env(MACRO_LIBS)] {
  if {![file exists $input]} {
    puts "FAIL $label: missing input $input"
    exit 1
  }
}

# LIBRARIES
# The SRAMs have a typical view only, which serves both corners.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set code [dict get {slow SS fast FF} $corner]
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

# NETLISTS
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design boreray_kve
foreach instance $slices {
  if {[get_cells -quiet $instance] eq ""} {
    puts "FAIL $label: the top has no instance $instance"
    exit 1
  }
}

# SIGN-OFF'S REFERENCE REGISTERS
# A caller that sets reference_file gets the budgets counted from the
# registers that sign-off chose, one "reference CLOCK PIN ARRIVAL" line each.
# at_mean_arrival is replaced right after the constraints source it, and
# returns sign-off's pin, or the bare clock where the pin is missing, which
# the caller then fails. reference_asked holds what was asked for and found.
array set reference_signoff {}
array set reference_asked {}
array set reference_missing {}
if {[info exists reference_file]} {
  set stream [open $reference_file]
  foreach line [split [read $stream] \n] {
    set fields [split $line \t]
    if {[llength $fields] == 4 && [lindex $fields 0] eq "reference" && [string is double -strict [lindex $fields 3]]} {
      set reference_signoff([lindex $fields 1]) [lrange $fields 2 3]
    } elseif {[string trim $line] ne ""} {
      puts "FAIL $label: cannot read '$line' in $reference_file"
      exit 1
    }
  }
  close $stream
}

proc pinned_arrival {clock} {
  if {![info exists ::reference_signoff($clock)]} {
    set ::reference_missing($clock) "sign-off recorded no reference register for $clock"
    return [list -clock $clock]
  }
  set name [lindex $::reference_signoff($clock) 0]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set ::reference_missing($clock) "sign-off's reference pin $name of $clock is not in the flat netlist"
    return [list -clock $clock]
  }
  set ::reference_asked($clock) $pin
  list -clock $clock -reference_pin $pin
}

proc pin_references {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::at_mean_arrival] eq ""} return
  proc ::at_mean_arrival {clock} { pinned_arrival $clock }
  proc ::mean_clock_arrival {args} { error "mean_clock_arrival measures this session's tree, not sign-off's" }
}

proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach instance $::slices {
    read_spef -path $instance $::env(SLICE_SPEF)
  }
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
if {[info exists reference_file]} {
  # As in sign-off, the parasitics come before the constraints. They are read
  # again afterwards, because the port loads that the constraints set are
  # timed wrongly until then.
  read_parasitics
  trace add execution source leave pin_references
  if {[catch {read_sdc $::env(SDC)} error]} {
    puts "FAIL $label: cannot read the constraints ($error)"
    exit 1
  }
  trace remove execution source leave pin_references
  set_propagated_clock [all_clocks]
  read_parasitics
} else {
  # The constraints come first, so that the parasitics are read after their
  # port loads, which a later set_load would leave timed wrongly. Budgets
  # against at_mean_arrival then count from a register of this session's own
  # choice on an unwired tree.
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_parasitics
}
