read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# About 1200 pixels across: cells, macros and pins, with the M5 to M7 straps
# and without the rails and signal wires
set block [ord::get_db_block]
set ::picture_resolution [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) / 1200.0}]
set ::picture_file $::env(REPORTS_DIR)/[file rootname [file tail $::env(DEF_FILE)]].png
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  foreach layer {M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $::picture_resolution $::picture_file
} false
