set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# LIBRARIES
# A stage times slow and fast together; views are written one corner a session.
set corner_code [dict create slow SS typical TT fast FF]
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set code [dict get $corner_code $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  # SRAMs have a typical view only, which serves every corner.
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
  foreach block $::env(BLOCKS) {
    read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_${corner}.lib
  }
}

# DESIGN
if {[file extension $::env(INPUT)] eq ".odb"} {
  read_db $::env(INPUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(INPUT)
  link_design $::env(DESIGN)
}

# CONSTRAINTS
# FLOW_SDC adds what only the flow needs, and is read again wherever the
# constraints are.
proc read_constraints {} {
  read_sdc $::env(SDC)
  if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    source $::env(FLOW_SDC)
  }
}
read_constraints

# WIRES
source $platform/setRC.tcl
# The platform's clock wire value (51 ohm/um) suits M1-M3, but trees run on M5.
set_wire_rc -clock -layer M5

# CELL CHOICE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DLL* DHL*}
