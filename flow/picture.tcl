# ==============================================================================
# picture.tcl
# Layout picture from a placed or routed DEF
# ==============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# ------------------------------------------------------------------------------
# Display
# ------------------------------------------------------------------------------
# Without a window the display controls are passed to save_image itself.
set options {}
foreach {control visible} {
  "Nets/Power"            false
  "Nets/Ground"           false
  "Instances/Physical/*"  false
  "Misc/Instances/names"  true
  "Blockages/*"           true
} {
  lappend options -display_option [list $control $visible]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width {*}$options $::env(PICTURE)
