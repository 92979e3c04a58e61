source flow/common.tcl

estimate_parasitics -placement
write_timing_model -corner $::env(CORNERS) -library_name $::env(DESIGN)_$::env(CORNERS) $::env(VIEW)
