# ==============================================================================
# pre_resize.tcl
# Clock gate placement, then the core reset tree
# ==============================================================================

source $::env(LAYOUT_DIR)/gate_placement.tcl
source $::env(LAYOUT_DIR)/reset_tree.tcl
