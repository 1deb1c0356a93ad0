# ==============================================================================
# tie_padding.tcl
# Keeps tie cells one site from their neighbours
# ==============================================================================

# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks the kit's npc.2
# rule, so every later legalization keeps a free site at each side of it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
