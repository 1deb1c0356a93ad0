# ==============================================================================
# place_timing.tcl
# Setup slack per clock after placement
# ==============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Slack by path group
# ------------------------------------------------------------------------------
# Clocks are still ideal here, so the core registers behind the root gate are
# timed without insertion delay.
set lines [list [format "%-14s %10s %10s %10s" group wns_ns tns_ns failing]]

set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
set groups [concat [lsort $groups] asynchronous]
foreach group $groups {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $group -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    lappend lines [format "%-14s %10s %10s %10s" $group - - -]
    continue
  }
  lappend lines [format "%-14s %10.3f %10.3f %10d" $group $worst $total $failing]
}
# Hold with ideal clocks at the slow corner, for the run table only
lappend lines [format "%-14s %10.3f %10.3f" hold [worst_slack -min] [total_negative_slack -min]]

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
set paths_file $::env(PATHS_FILE)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end > $paths_file
foreach group $groups {
  report_checks -path_group $group -path_delay max -fields {slew cap fanout} \
    -digits 3 >> $paths_file
}
