source flow/common.tcl

# SCAN FLOPS
# The swap comes before sizing, so that the outline counts the scan flops.
source flow/scan_swap.tcl
source flow/spare_create.tcl

# OUTLINE
# The two stacked way SRAMs set the height, and a utilization of 56% the
# width, counting cells, taps and macros over the core as the placed design
# will hold them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054
set utilization 0.56
set margin 1.08

set rams {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend rams $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]

# Taps add about 1.2% to the cells at a 25 um pitch.
set tap_area [expr {0.012 * $cell_area}]
# Stacked SRAMs keep a gap of ten M4 tracks: flush, the wire leaving the
# lowest pin of the upper SRAM broke M4 spacing to the lower one's obstruction.
set stack_gap 0.48
set core_height [expr {ceil((2 * $ram_height + $stack_gap) / $row_height) * $row_height}]
# Placement adds repair buffers and ties: 5.2% of the cells in run 28, where
# 2,898 um2 at the floorplan read 53.9% of the frozen core at placement.
set placement_growth 0.052
set placed_area [expr {$cell_area * (1 + $placement_growth) + $tap_area + $macro_area}]
set core_width [expr {ceil($placed_area / ($utilization * $core_height) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, %.1f%% utilized at placement (target %.0f%%)" \
  $core_width $core_height $cell_area $macro_area [expr {100 * $placed_area / ($core_width * $core_height)}] \
  [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# MACROS
# Ways 0 and 1 stack on the west edge and 2 and 3 on the east, pins facing
# inward; the meta SRAM stands at the north centre.
set west $margin
set east [expr {$margin + $core_width - $ram_width}]
set south $margin
set north [expr {$margin + $core_height - $ram_height}]
set centre [expr {$margin + ($core_width - $ram_width) / 2}]
set ways {}
foreach inst $rams {
  if {[string match *meta* [$inst getName]]} {
    set meta [$inst getName]
  } else {
    lappend ways [$inst getName]
  }
}
set ways [lsort -dictionary $ways]
place_macro -macro_name [lindex $ways 0] -location [list $west $south] -orientation MY
place_macro -macro_name [lindex $ways 1] -location [list $west [expr {$south + $ram_height + $stack_gap}]] -orientation MY
place_macro -macro_name [lindex $ways 2] -location [list $east $south] -orientation R0
place_macro -macro_name [lindex $ways 3] -location [list $east [expr {$south + $ram_height + $stack_gap}]] -orientation R0
place_macro -macro_name $meta -location [list $centre $north] -orientation R0
foreach inst $rams {
  $inst setPlacementStatus FIRM
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# POWER
source flow/slice/pdn.tcl
source flow/spare_place.tcl

# PINS
# Every port sits on the south edge, on the 80 um nearest the east corner,
# which each placement at the top turns towards the die centre.
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$die_width - $margin - 80}] [expr {$die_width - $margin}]] \
  -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers M5

write_db $::env(RESULTS)/floorplan.odb
report_design_area
