# ==============================================================================
# antenna_repair.tcl
# Test mode net and antenna repair on the global routes
# ==============================================================================

# ------------------------------------------------------------------------------
# Test mode net
# ------------------------------------------------------------------------------
# test_mode is under case analysis in both modes, so the repair on the global
# routes leaves its net alone. Its buffers, sized at the clock tree on
# placement estimates, gave 0.94 ns of slew at ss at the test pins of the
# traceback and ACS unit gates after routing (run f15, limit 0.5 ns). The net
# is repaired again here on the global routes, with the case analysis lifted
# in both modes and a margin for the detours of detailed routing.
global_route -start_incremental
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports test_mode]
}
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
set_mode shift
set_case_analysis 1 [get_ports test_mode]
set_mode func
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The ratio margin leaves room for the detours that detailed routing adds, so
# that few nets need a diode after it.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.log
