# ==============================================================================
# period_timing.tcl
# Slack reports of one layout at one core period
# ==============================================================================

foreach name {CORNER SDC_FILE OUT_DIR} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
set corner  $::env(CORNER)
set slow    [string match ss_* $corner]
set out_dir $::env(OUT_DIR)
set kit     $::env(PDK_ROOT)/sky130A/libs.ref

set macro_dir $kit/sky130_sram_macros/lib
if {[info exists ::env(MACRO_LIB_DIR)]} {
  set macro_dir $::env(MACRO_LIB_DIR)
}
set libs [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib \
  $macro_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $macro_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]

# A routed database is timed with its SPEF, a placed one with estimates
set extracted [info exists ::env(SPEF_FILE)]
foreach name [expr {$extracted ? {ODB_FILE} : {DEF_FILE LEF_FILES PLATFORM_DIR}}] {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
if {$extracted} {
  set inputs [list $::env(ODB_FILE) $::env(SPEF_FILE)]
} else {
  set inputs [list $::env(DEF_FILE) $::env(PLATFORM_DIR)/setRC.tcl {*}$::env(LEF_FILES)]
}
foreach file [concat $libs $inputs $::env(SDC_FILE)] {
  if {![file readable $file]} {
    puts "Error: cannot read $file"
    exit 1
  }
}
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lib $libs {
  read_liberty $lib
}
if {$extracted} {
  read_db $::env(ODB_FILE)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
}

# The SPEF names its own hierarchy divider, which the reader must be given
proc read_parasitics {} {
  set spef $::env(SPEF_FILE)
  if {[catch {exec grep -m1 {^\*DIVIDER} $spef} line] || [llength $line] != 2} {
    puts "Error: no DIVIDER line in $spef"
    exit 1
  }
  sta::set_path_divider [lindex $line 1]
  read_spef $spef
  sta::set_path_divider /
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# The routed case follows sign-off: scan_en held, clocks propagated through
# the built trees, and the SPEF read again after the constraints. The port
# budgets ask for clock arrivals, after which the timer keeps each net's
# reduced model, and set_load on the ports would not reach it. The placed
# case follows the flow's placed timing, with ideal clocks and scan_en free.
if {$extracted} {
  read_parasitics
  set role [expr {$slow ? "slow" : "fast"}]
  foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE func] {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  source $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_parasitics
  set parasitics extracted
} else {
  source $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics placement
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ns -capacitance fF

set core_period [get_property [get_clocks core_clk] period]
if {[info exists ::env(CORE_PERIOD_NS)] && abs($core_period - $::env(CORE_PERIOD_NS)) > 1e-6} {
  puts "Error: core_clk has $core_period ns, CORE_PERIOD_NS asks for $::env(CORE_PERIOD_NS)"
  exit 1
}

# ------------------------------------------------------------------------------
# Path ends
# ------------------------------------------------------------------------------
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# Worst path of every endpoint on one side. A set_max_delay path is marked
# max_delay, whatever check it ends on.
proc path_ends {delay} {
  set rows {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set kind [expr {[$end is_path_delay] ? "max_delay" : [string map {" " _} [$end check_role]]}]
    lappend rows [list [get_property $end slack] $kind \
      [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  return [lsort -real -index 0 $rows]
}

proc write_rows {file_name rows} {
  set out [open $file_name w]
  puts $out [join {slack kind launch capture start end} \t]
  foreach row $rows {
    puts $out [join [list [format %.4f [lindex $row 0]] {*}[lrange $row 1 5]] \t]
  }
  close $out
}

proc summary_line {out name rows} {
  set worst none
  set total 0.0
  set failing 0
  foreach row $rows {
    set slack [lindex $row 0]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst ne "none"} {
    set worst [format %.4f $worst]
  }
  puts $out [format "%-16s %10s %12.4f %8d %8d" $name $worst $total $failing [llength $rows]]
}

set setup_ends [path_ends max]
set hold_ends  [path_ends min]

set recovery_ends {}
foreach row $setup_ends {
  if {[lindex $row 1] eq "recovery"} {
    lappend recovery_ends $row
  }
}
set removal_ends {}
foreach row $hold_ends {
  if {[lindex $row 1] eq "removal"} {
    lappend removal_ends $row
  }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set out [open $out_dir/summary.rpt w]
puts $out "corner      $corner"
puts $out "core_period [format %.4f $core_period]"
puts $out "parasitics  $parasitics"
puts $out "clocks      [expr {$extracted ? "propagated" : "ideal"}]"
puts $out "scan_en     [expr {[info exists ::env(SIGNOFF_MODE)] ? "held" : "free"}]"
puts $out ""
puts $out [format "%-16s %10s %12s %8s %8s" check wns_ns tns_ns failing ends]
summary_line $out setup    $setup_ends
summary_line $out hold     $hold_ends
summary_line $out recovery $recovery_ends
summary_line $out removal  $removal_ends
puts $out ""
puts $out [format "%-16s %10.4f" worst_slack_max [worst_slack -max]]
puts $out [format "%-16s %10.4f" worst_slack_min [worst_slack -min]]
close $out

# The fast corner gives the hold figure alone
if {!$slow} {
  exit 0
}

# ------------------------------------------------------------------------------
# Endpoint lists
# ------------------------------------------------------------------------------
set failing {}
set core {}
foreach row $setup_ends {
  if {[lindex $row 0] < 0} {
    lappend failing $row
  }
  if {[lindex $row 3] eq "core_clk"} {
    lappend core $row
  }
}
write_rows $out_dir/endpoints.rpt $setup_ends
write_rows $out_dir/failing.rpt $failing
write_rows $out_dir/core_slacks.rpt $core
write_rows $out_dir/recovery.rpt $recovery_ends
write_rows $out_dir/removal.rpt $removal_ends

# Worst slack out of every register and macro output, for the stage after a
# path
set out [open $out_dir/starts.rpt w]
puts $out [join {slack pin} \t]
foreach pin [all_registers -output_pins] {
  set slack [get_property $pin slack_max]
  if {abs($slack) > 1e20} {
    set slack none
  } else {
    set slack [format %.4f $slack]
  }
  puts $out [join [list $slack [get_full_name $pin]] \t]
}
close $out

# ------------------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------------------
# The GATE pin of a latch-based gate carries the cell's own setup and hold
# checks against CLK. Inferred gating checks would be listed too.
set gate_rows {}
foreach row [concat $setup_ends $hold_ends] {
  set end [lindex $row 5]
  if {[string match clock_gating_* [lindex $row 1]] || [string match */GATE $end]} {
    lappend gate_rows $row
  }
}
write_rows $out_dir/gates.rpt $gate_rows

# ------------------------------------------------------------------------------
# Full paths
# ------------------------------------------------------------------------------
# The worst path to every endpoint whose slack is under PATH_SLACK_LIMIT
# (2.0 ns unless set), so that each class has its worst path even where
# nothing fails. A limit below zero would drop failing endpoints.
set path_limit 2.0
if {[info exists ::env(PATH_SLACK_LIMIT)]} {
  set path_limit $::env(PATH_SLACK_LIMIT)
}
if {![string is double -strict $path_limit] || $path_limit < 0} {
  puts "Error: PATH_SLACK_LIMIT must be a number of 0 or more, not $path_limit"
  exit 1
}
report_checks -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $path_limit \
  -fields {fanout cap slew input_pins} -format full_clock_expanded -digits 4 \
  > $out_dir/paths.rpt
set out [open $out_dir/paths_limit.rpt w]
puts $out "slack_limit [format %.4f $path_limit]"
close $out

report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -format full_clock_expanded -digits 4 \
  > $out_dir/hold_paths.rpt
