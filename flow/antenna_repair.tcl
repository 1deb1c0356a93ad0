# ==============================================================================
# antenna_repair.tcl
# Antenna repair on the global routes
# ==============================================================================

# The ratio margin leaves room for the detours that detailed routing adds, so
# that few nets need a diode after it.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.log
