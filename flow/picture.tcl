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
# PICTURE_AREA (x0 y0 x1 y1 in um) draws a part of the block with its supply
# nets, for a close view of the grid.
set supply [info exists ::env(PICTURE_AREA)]
set options {}
foreach {control visible} [list \
  "Nets/Power"            $supply \
  "Nets/Ground"           $supply \
  "Instances/Physical/*"  false \
  "Misc/Instances/names"  [expr {!$supply}] \
  "Blockages/*"           true \
] {
  lappend options -display_option [list $control $visible]
}
if {$supply} {
  lappend options -area $::env(PICTURE_AREA)
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width {*}$options $::env(PICTURE)
