# ==============================================================================
# handoff.tcl
# Abstract LEF and one corner's timing model
# ==============================================================================

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

# One corner a run, so that the model holds only that corner's delays
write_timing_model -library_name struvite_demod_$::env(CORNER) $::env(LIB_OUT)

if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
