# Layout figures of the top

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FIGURE_STAGE)
if {$stage eq "floorplan"} {
  load_design 2_floorplan.odb 2_floorplan.sdc
} elseif {$stage eq "place"} {
  load_design 3_5_place_dp.odb 2_floorplan.sdc
} elseif {$stage eq "route"} {
  load_design 6_final.odb 6_final.sdc
} else {
  error "figures: FIGURE_STAGE must be floorplan, place or route, not '$stage'"
}
set figure doc/figures/tapir_rob_$stage.png

# Show the banks, pins and the grid from M5 up on the floorplan, the banks,
# cells and pins without the grid once placed, and the signal wiring without
# the grid once routed. save_image honours only one display option outside
# the GUI, so the options go to the renderer as one map.
set options [gui::DisplayControlMap]
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
  $options set Layers/$layer false
}
if {$stage ne "floorplan"} {
  $options set Nets/Power false
  $options set Nets/Ground false
}
if {$stage eq "route"} {
  foreach layer {M2 M3 M4} {
    $options set Layers/$layer true
  }
}

# Render the whole die. The renderer leaves out cells narrower than a
# pixel, so the placed top needs about 0.2 um a pixel.
set width [expr {$stage eq "floorplan" ? 3000 : 4500}]
set die [[ord::get_db_block] getDieArea]
gui::save_image $figure 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] $width 0 $options
rename $options ""
puts "figures: wrote $figure"
