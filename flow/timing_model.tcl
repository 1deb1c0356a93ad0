# ==============================================================================
# timing_model.tcl
# Liberty timing model of the block at one corner
# ==============================================================================

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Only this corner's libraries are loaded. With several corners in one
# session the fast model takes the slow clock-to-output and hides hold misses.
write_timing_model -library_name struvite_demod_$::env(CORNER) $::env(LIB_OUT)
