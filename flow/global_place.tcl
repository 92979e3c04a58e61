source flow/common.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
# The lockup latches that the stitch adds join the supplies here.
source flow/scan_stitch.tcl
global_connect

write_db $::env(RESULTS)/gpl.odb
write_verilog $::env(RESULTS)/gpl.v
