# Bank placement picture

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set ::bank_figure $::env(REPORTS_DIR)/tapir_bank_place.png
puts "bank figure: writing $::bank_figure"

# Show cells, macros, pins and the M5 straps, without the rails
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
