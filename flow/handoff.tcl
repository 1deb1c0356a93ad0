# ==============================================================================
# handoff.tcl
# Abstract, netlists and parasitics of the routed block
# ==============================================================================

read_liberty $::env(NETLIST_LIB)
read_db $::env(ODB_FILE)

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

# Fill and tap cells have no timing view and stay in the power netlist only
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![$master isBlock] && [get_lib_cells -quiet $name] eq ""} {
      lappend physical_only $name
    }
  }
}
puts "physical-only cells: [lsort $physical_only]"
write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
write_verilog -include_pwr_gnd $::env(POWER_NETLIST_OUT)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The technology LEF has no cut resistance, so the kit's values per cut (ohms)
# are set here, as sign-off does before its own extraction.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

foreach {corner rules} $::env(EXTRACTION_RULES) {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(SPEF_DIR)/struvite_demod_$corner.spef
}
