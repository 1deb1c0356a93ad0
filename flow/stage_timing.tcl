# ==============================================================================
# stage_timing.tcl
# Slack per clock, mode and corner after the tree
# ==============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A routed database is extracted, and the SPEF is read back, since the timer
# sees extracted wires only from a SPEF. The constraints are read after it,
# so that the port budgets see the extracted tree, and the SPEF once more for
# the shift scenes, which exist only from then on.
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[[$block findNet core_clk] getWire] ne "NULL"} {
  set spef [file rootname $::env(REPORT_FILE)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}
source $::env(LAYOUT_DIR)/timing_modes.tcl
if {$parasitics eq "extracted"} {
  read_spef $spef
} elseif {$parasitics eq "global route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Slack by path group and scene
# ------------------------------------------------------------------------------
# Recovery and removal checks fall in the asynchronous group, the crossing
# bounds of set_max_delay in the path delay group. Group names may hold
# spaces, so each is passed as a list of one.
proc group_slack {group scene delay} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $scene \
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
    return [format "%10s %10s %8s" - - -]
  }
  return [format "%10.3f %10.3f %8d" $worst $total $failing]
}

set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
set groups [concat [lsort $groups] asynchronous {{path delay}}]

set lines {}
lappend lines "Timing of $::env(ODB_FILE) ($parasitics parasitics)"
lappend lines ""
lappend lines [format "%-13s %-10s %10s %10s %8s %10s %10s %8s" \
  group scene setup_wns setup_tns failing hold_wns hold_tns failing]
foreach group $groups {
  foreach scene {slow fast shift_slow shift_fast} {
    lappend lines [format "%-13s %-10s %s %s" $group $scene \
      [group_slack $group $scene max] [group_slack $group $scene min]]
  }
}

# ------------------------------------------------------------------------------
# Electrical limits
# ------------------------------------------------------------------------------
lappend lines ""
foreach scene {slow fast shift_slow shift_fast} {
  with_output_to_variable limits [list report_check_types -scenes $scene \
    -max_slew -max_capacitance -max_fanout -violators]
  set violations [regexp -all -line {VIOLATED} $limits]
  lappend lines [format "%-13s %-10s %d" limit_misses $scene $violations]
}

# ------------------------------------------------------------------------------
# SRAM pins
# ------------------------------------------------------------------------------
# Worst setup slack at the slow corner into each group of macro inputs, and
# from the read data outputs.
set buffers   u_burst_buffer/u_ram*/u_macro
set survivors u_traceback/u_surv*/u_macro
set macro_groups [list \
  buffer_write    to   [list $buffers/addr0* $buffers/din0* $buffers/wmask0* $buffers/csb0 $buffers/web0] \
  buffer_read     to   [list $buffers/addr1* $buffers/csb1] \
  buffer_data     from [list $buffers/dout1*] \
  survivor_write  to   [list $survivors/addr0* $survivors/din0* $survivors/wmask0* $survivors/csb0 $survivors/web0] \
  survivor_read   to   [list $survivors/addr1* $survivors/csb1] \
  survivor_data   from [list $survivors/dout1*]]

lappend lines ""
lappend lines [format "%-15s %10s  %s" sram_pins setup_wns worst_pin]
foreach {name direction patterns} $macro_groups {
  set pins [get_pins -quiet $patterns]
  set paths [find_timing_paths -$direction $pins -path_delay max -scenes slow -group_path_count 1]
  if {[llength $paths] == 0} {
    lappend lines [format "%-15s %10s  %s" $name - "no path"]
    continue
  }
  set path [lindex $paths 0]
  set pin [expr {$direction eq "to" ? [get_full_name [get_property $path endpoint]] \
                                    : [get_full_name [get_property $path startpoint]]}]
  lappend lines [format "%-15s %10.3f  %s" $name [get_property $path slack] $pin]
}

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
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $paths_file
foreach group $groups {
  foreach scene {slow fast shift_slow shift_fast} {
    foreach delay {max min} {
      report_checks -path_group [list $group] -path_delay $delay -scenes $scene \
        -fields {slew cap fanout} -digits 3 >> $paths_file
    }
  }
}
