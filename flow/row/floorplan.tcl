source flow/common.tcl

# SCAN FLOPS
source flow/scan_swap.tcl
source flow/spare_create.tcl

# OUTLINE
# The four slices stand in one row along the north edge, over a strip of top
# logic whose height is set by the nets that cross it east to west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054
set strip_height [expr {round($::env(STRIP_HEIGHT) / $row_height) * $row_height}]

set slices {}
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kve_slice"} {
    lappend slices [$inst getName]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend rams $inst
  }
}
set slices [lsort -dictionary $slices]
set slice_master [[ord::get_db] findMaster kve_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
# The macro placer puts a slice on the M5 tracks (0.048 um), so the slices
# stand at a pitch on that grid, with channels just under 10 um. The die is
# widened to a whole site.
set slice_pitch [expr {floor(($slice_width + 10.0) / 0.048) * 0.048}]
set channel [expr {$slice_pitch - $slice_width}]
set die_width [expr {ceil((3 * $slice_pitch + $slice_width) / $site_width - 1e-6) * $site_width}]
set die_height [expr {$slice_height + $strip_height}]
set strip_top $strip_height
set middle [expr {round($die_width / 2 / $site_width) * $site_width}]
puts [format "outline: die %.3f x %.3f um, strip %.3f um, slices %.3f x %.3f um, channels %.3f um" \
  $die_width $die_height $strip_height $slice_width $slice_height $channel]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# SLICES
# Every port edge faces the strip. The west pair stands at R0 and the east
# pair at MY, so that each pin cluster faces the die's centre line.
foreach name $slices orientation {R0 R0 MY MY} index {0 1 2 3} {
  place_macro -macro_name $name -orientation $orientation \
    -location [list [expr {$index * $slice_pitch}] $strip_top]
}

# SRAMS
# Both stand against the strip's south edge with their pins facing inward:
# the list contexts at the west end by the parser and the completion builder,
# the staging SRAM east of the crossbar, between the pins of slices 2 and 3
# on the way to the mapping interface. Inside the crossbar's region it left
# too few free tracks for the nets that cross its column.
set halo 2.0
foreach inst $rams {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  if {[$master getName] eq "fakeram7_64x256"} {
    set x [expr {$middle + $::env(STAGING_OFFSET)}]
    place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $halo]
  } else {
    place_macro -macro_name [$inst getName] -orientation MY -location [list $halo $halo]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# TAPS
# Only the strip has rows. The channels between the slices stay empty.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= round($strip_top * $dbu)} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# UNIT FENCES
# The test logic sits at the centre of the south edge, where its pins and the
# clock enter, and the parser at the west end by the command pins. The test
# box runs 60 um along the edge, as in A.
proc fence {block name box patterns} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "fence $name: $count registers"
}
set test_top 20.0
fence $block test [list [expr {$middle - 30}] 0 [expr {$middle + 30}] $test_top] \
  {u_tap.* u_ring.* u_ring_* u_test_ctrl.* u_mbist.* u_core_reset_sync.*}
fence $block parser [list 20 0 32 $strip_top] {u_parser.*}
foreach {name box patterns} $::env(ROW_FENCES) {
  fence $block $name $box $patterns
}

# IDENTIFICATION CELLS
# The fifteen tie pairs of the IDCODE stand in the top row of the test box,
# each bit's pair side by side, fixed and out of reach of repair.
set id_names [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match u_tap.u_idcode.u_bit_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set id_cells [lmap name $id_names {$block findInst $name}]
set id_row_y [expr {round((floor($test_top / $row_height) - 1) * $row_height * $dbu)}]
set id_width 0
foreach inst $id_cells {
  incr id_width [[$inst getMaster] getWidth]
}
set site [expr {round($site_width * $dbu)}]
set id_x [expr {(round($middle * $dbu) - $id_width / 2) / $site * $site}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $id_row_y} {
    set id_orient [$row getOrient]
  }
}
set row_cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getBBox] yMin] == $id_row_y} {
    lappend row_cells [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
foreach inst $id_cells {
  set width [[$inst getMaster] getWidth]
  foreach span [lsort -integer -index 0 $row_cells] {
    lassign $span left right
    if {$id_x < $right && $id_x + $width > $left} {
      set id_x [expr {($right + $site - 1) / $site * $site}]
    }
  }
  $inst setOrient $id_orient
  $inst setLocation $id_x $id_row_y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  set id_x [expr {$id_x + $width}]
}
puts [format "identification cells: %d at %.3f um up, from %.3f um across" [llength $id_cells] \
  [expr {$id_row_y / double($dbu)}] [expr {([lindex [[lindex $id_cells 0] getLocation] 0]) / double($dbu)}]]

# POWER
source flow/top/pdn.tcl
source flow/spare_place.tcl

# PINS
source flow/row/pins.tcl

write_db $::env(RESULTS)/floorplan.odb
report_design_area
