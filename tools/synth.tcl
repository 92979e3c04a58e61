set design $env(DESIGN)
set out $env(OUT_DIR)
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# LIBRARIES
# Standard cells first, because the first library sets the units (ps, fF).
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
source $platform/setRC.tcl

set_thread_count $env(THREADS)

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, so every flop maps to DFFHQN*, which
# the scan swap after the floorplan turns into SDFH*.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# The price of the leakiest twin keeps SLVT to the late paths.
set_layout_estimate -figures [list leak_price $env(SLVT_PRICE)]

# REGISTERS
# Registers keep their names, and none is merged or stored inverted, so the
# sign-off register check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Registers that share an enable get a clock gate in place of their hold
# multiplexers, at most 32 bits a gate so that each gate drives one cluster
# of the tree. Registers named in CLOCK_GATE_EXCEPT keep their multiplexers.
# The gates' test enables are tied low here and join scan_en at the scan swap.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 32 -except $env(CLOCK_GATE_EXCEPT)

# DESIGN
set blackboxes {}
foreach box $env(BLACKBOXES) {
  lappend blackboxes -blackbox $box
}
read_rtl -top $design {*}$blackboxes $env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC)

# Instantiated clock gates stay, also those held open.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# The identification tie pairs stay, both cells of each bit, and every bit
# keeps a net of its own, so that a metal revision can rewire it.
set id_ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $id_ties] > 0} {
  set_dont_touch $id_ties
  set_dont_touch [get_nets -hierarchical {*u_idcode.u_bit_*.high *u_idcode.u_bit_*.low}]
}

synthesize -stages $out/stages
write_hints $out/hints

# RESULTS
write_netlist $out/synth.v
write_register_record $out/synth.registers.tsv
report_results > $out/reports/synth_results.txt
report_estimate > $out/reports/synth_estimate.txt
report_cell_usage -flat > $out/reports/synth_cells.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
