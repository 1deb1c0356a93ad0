# ==============================================================================
# picture.tcl
# Layout picture from a placed or routed DEF
# ==============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Pin Markers" visible true
save_image -width 1600 $::env(PICTURE)
