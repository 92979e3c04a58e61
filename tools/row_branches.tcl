# The derivative's slice branches keep to M6 and M7 through the router's own
# net setting, which the database carries to the later stages.
proc hold_branch_layers {nets} {
  set_net_routing -layers M6-M7 $nets
  puts "branch nets held to M6-M7: [llength $nets]"
}
