add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 form the mesh under the bumps, which stand 50 um apart with VDD
# and VSS alternating, so each net has a strap every 50 um on both layers.
# M9 is thin, and each bump's current spreads along its straps: with one
# strap of 1.6 um a net, sign-off dropped 17 mV of VDD at the slices and
# 23 mV of VSS at the west end of the strip, whose south half lay 40 um from
# the nearest VSS strap. Each net now has two straps of 2 um (the widest the
# layers take) under its bumps, and one more between them, so that a strap of
# each net crosses the strip every 25 um. M7 runs at the M6 pitch, to spread
# each slice's current over more vias. M5 keeps the M6 pitch: at half of it,
# as in the slice, global routing overflowed by 11 tracks in the strip.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 12.5
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 15.6
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 25.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 12.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 15.6
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 25.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Closer V6 and V8 cuts break the deck's spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The slices' M6 straps are their supply pins, crossed by the top's M7 straps.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells kve_slice
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# SRAM GRID
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
