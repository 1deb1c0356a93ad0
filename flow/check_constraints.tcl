# ==============================================================================
# check_constraints.tcl
# Stops the flow on loose or unmatched constraints
# ==============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# ------------------------------------------------------------------------------
# Constraints read strictly
# ------------------------------------------------------------------------------
# Any message while the SDC is read, such as a name that matches nothing,
# counts as a fault.
set sdc_messages ""
foreach sdc $::env(SDC_FILES) {
  tee -quiet -append -variable sdc_messages [list read_sdc $sdc]
}
set sdc_faults [regexp -all -line {^.*(Warning|Error|WARNING|ERROR).*$} $sdc_messages]

# ------------------------------------------------------------------------------
# Timing setup
# ------------------------------------------------------------------------------
tee -quiet -variable setup_messages [list check_setup -verbose]
set setup_faults [regexp -all -line {^.*(Warning|WARNING).*$} $setup_messages]

set report [open $::env(REPORT_FILE) w]
puts $report "SDC messages:\n$sdc_messages\ncheck_setup:\n$setup_messages"
close $report

if {$sdc_faults > 0 || $setup_faults > 0} {
  puts $sdc_messages
  puts $setup_messages
  utl::error FLW 941 "Constraints: $sdc_faults SDC faults, $setup_faults timing setup faults."
}
utl::report "Constraints: read cleanly, check_setup clean."
