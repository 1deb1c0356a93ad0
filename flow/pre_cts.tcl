# ==============================================================================
# pre_cts.tcl
# Tie cell spacing and spare flop clocks before the tree
# ==============================================================================

source $::env(LAYOUT_DIR)/tie_padding.tcl
source $::env(LAYOUT_DIR)/spare_clocks.tcl
detach_spare_clocks [ord::get_db_block]
