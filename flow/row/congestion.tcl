set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# GLOBAL ROUTE
# The placed strip is routed globally again, with the flow's layers and
# adjustments, for the picture of its congestion.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTING_ADJUSTMENT)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# A picture of the strip alone stops HEIGHT um above the die's south edge.
set top [expr {[$die yMax] / double($dbu)}]
if {[info exists ::env(HEIGHT)] && $::env(HEIGHT) ne ""} {
  set top $::env(HEIGHT)
}
save_image -resolution $::env(RESOLUTION) -area [list 0 0 [expr {[$die xMax] / double($dbu)}] $top] $::env(IMAGE)
