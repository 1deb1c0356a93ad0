# ==============================================================================
# post_global_place.tcl
# Scan stitching, then spare cells
# ==============================================================================

source $::env(LAYOUT_DIR)/scan_stitch.tcl
source $::env(LAYOUT_DIR)/spare_cells.tcl
