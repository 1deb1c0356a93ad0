# ==============================================================================
# port_timing.tcl
# Reference clock arrivals and port slacks at one corner
# ==============================================================================

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# ------------------------------------------------------------------------------
# Constraints as sign-off reads them
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Reference pins
# ------------------------------------------------------------------------------
# The register nearest the mean clock arrival, with the early and late arrival
# of its rising clock edge. Port delays count from this pin. The
# self-contained forms have no helper and are read without this step.
if {[info exists ::env(REFERENCE_OUT)]} {
  set out [open $::env(REFERENCE_OUT) w]
  puts $out "clock\tpin\tearly\tlate"
  foreach clock [lmap item [all_clocks] {get_name $item}] {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
      error "$clock reaches no register through a built tree"
    }
    set pin [lindex $words 3]
    with_output_to_variable report [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    puts $out [join [list $clock [get_full_name $pin] $early $late] \t]
  }
  close $out
}

# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] port_slacks.tcl]
write_port_slacks $::env(SLACKS_OUT)
