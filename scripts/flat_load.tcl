set mode $::env(MODE)
set corner $::env(CORNER)
set slices $::env(SLICES)
set label "$check $mode $corner"

set inputs [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF) $::env(SDC)]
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

# CONSTRAINTS AND PARASITICS
# The constraints come first, so that the parasitics are read after their
# port loads, which a later set_load would leave timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach instance $slices {
  read_spef -path $instance $::env(SLICE_SPEF)
}
