# Bank layout picture

source $::env(SCRIPTS_DIR)/load.tcl
set figure_stage [expr {[info exists ::env(FIGURE_STAGE)] ? $::env(FIGURE_STAGE) : "6_final"}]
load_design $figure_stage.odb [expr {$figure_stage eq "6_final" ? "6_final.sdc" : "3_place.sdc"}]
set ::bank_figure $::env(REPORTS_DIR)/tapir_bank_$figure_stage.png
puts "bank figure: writing $::bank_figure"

# Show cells, macros, pins and the upper layers, without the rails
proc bank_figure_view {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M1 M2 M3 V1 V2 V3 V4} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $::bank_figure
}
gui::show "bank_figure_view" false
