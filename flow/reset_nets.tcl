# ==============================================================================
# reset_nets.tcl
# Structure and timing of the four reset nets
# ==============================================================================

foreach name {CORNER SDC_FILE REPORT_FILE} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set slow   [string match ss_* $corner]
set kit    $::env(PDK_ROOT)/sky130A/libs.ref

set macro_dir $kit/sky130_sram_macros/lib
if {[info exists ::env(MACRO_LIB_DIR)]} {
  set macro_dir $::env(MACRO_LIB_DIR)
}
set libs [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib \
  $macro_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $macro_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]

# A routed database is timed with its SPEF. A database of the flow without
# one, or a DEF, is timed with estimates from its global routes or placement.
set extracted [info exists ::env(SPEF_FILE)]
set from_db   [info exists ::env(ODB_FILE)]
if {$extracted} {
  set needed {ODB_FILE}
} elseif {$from_db} {
  set needed {ODB_FILE PLATFORM_DIR}
} else {
  set needed {DEF_FILE LEF_FILES PLATFORM_DIR}
}
foreach name $needed {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
if {$extracted} {
  set inputs [list $::env(ODB_FILE) $::env(SPEF_FILE)]
} elseif {$from_db} {
  set inputs [list $::env(ODB_FILE) $::env(PLATFORM_DIR)/setRC.tcl]
} else {
  set inputs [list $::env(DEF_FILE) $::env(PLATFORM_DIR)/setRC.tcl {*}$::env(LEF_FILES)]
}
foreach file [concat $libs $inputs $::env(SDC_FILE)] {
  if {![file readable $file]} {
    puts "Error: cannot read $file"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------
foreach lib $libs {
  read_liberty $lib
}
if {$extracted} {
  read_db $::env(ODB_FILE)
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted, [file tail $::env(SPEF_FILE)]"
} elseif {$from_db} {
  read_db $::env(ODB_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route estimates"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
  }
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Net tracing
# ------------------------------------------------------------------------------
# Buffers, inverters and delay cells pass the reset on. Every other input pin
# on the way is a sink: a register's reset or set pin, or logic.
proc is_repeater {master_name} {
  return [regexp {__((clk)?(buf|inv)|bufinv|dlygate|dlymetal|clkdlybuf)} $master_name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# The bypass mux: the first cell past repeaters on the second stage's output
proc bypass_mux {second_stage} {
  set net [[$second_stage findITerm Q] getNet]
  for {set step 0} {$step < 8} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {__mux2i?_} $master_name]} {
        return $inst
      }
      if {[is_repeater $master_name]} {
        set next [output_net $inst]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# ------------------------------------------------------------------------------
# Report of one reset net
# ------------------------------------------------------------------------------
set lines {}
lappend lines "Reset nets at $corner, parasitics: $parasitics"
lappend lines ""
set summary [list [format "%-6s %6s %6s %8s %6s %10s %10s %10s %12s %s" \
  domain pins resets buffers depth area_um2 delay_ns recovery removal deepest_buffers sink]]
set buffer_names {}
set failed 0

foreach domain {core rx dsp ring} {
  set cells [get_cells -quiet u_${domain}_reset/second_stage*]
  if {[llength $cells] != 1} {
    puts "Error: [llength $cells] second stages of u_${domain}_reset"
    set failed 1
    continue
  }
  set second_stage [sta::sta_to_db_inst $cells]
  set mux [bypass_mux $second_stage]
  if {$mux eq ""} {
    puts "Error: no bypass mux after u_${domain}_reset"
    set failed 1
    continue
  }
  set mux_name [string map {\\ {}} [$mux getName]]
  set root_pin [get_pins $mux_name/X]

  # Breadth first from the mux output, level by level
  set level_of [dict create]
  set sinks {}
  set buffers {}
  set pending [list [list [output_net $mux] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[is_repeater $master_name]} {
        set next [output_net $inst]
        lappend buffers [list $inst [expr {$level + 1}]]
        if {$next ne ""} {
          lappend pending [list $next [expr {$level + 1}]]
        }
        continue
      }
      lappend sinks [list $iterm $level]
    }
  }

  # Buffers by level and cell
  set by_level [dict create]
  set area 0.0
  foreach entry $buffers {
    lassign $entry inst level
    set cell [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
    dict incr by_level "$level $cell"
    set area [expr {$area + [cell_area $inst]}]
    lappend buffer_names "$domain [string map {\\ {}} [$inst getName]]"
  }
  set resets 0
  set depth 0
  foreach entry $sinks {
    lassign $entry iterm level
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      incr resets
    }
    set depth [expr {max($depth, $level)}]
  }

  # Delay from the mux output to each sink, rising (reset release)
  set root_arrival [get_property $root_pin arrival_max_rise]
  set worst_delay -1.0
  set worst_sink ""
  set worst_level 0
  foreach entry $sinks {
    lassign $entry iterm level
    set pin [get_pins [pin_name $iterm]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $root_arrival eq ""} continue
    set delay [expr {$arrival - $root_arrival}]
    if {$delay > $worst_delay} {
      set worst_delay $delay
      set worst_sink [pin_name $iterm]
      set worst_level $level
    }
  }

  # Recovery and removal on the net's reset pins
  set reset_pins {}
  foreach entry $sinks {
    lassign $entry iterm level
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      lappend reset_pins [get_pins [pin_name $iterm]]
    }
  }
  set slacks {}
  foreach delay {max min} {
    set worst ""
    if {[llength $reset_pins] > 0} {
      foreach path [find_timing_paths -to $reset_pins -path_delay $delay \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    lappend slacks [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
  }

  lappend lines "u_${domain}_reset: bypass mux $mux_name, [llength $sinks] pins, $resets reset pins,\
    [llength $buffers] buffers, deepest $depth buffers in series"
  foreach key [lsort -dictionary [dict keys $by_level]] {
    lassign $key level cell
    lappend lines [format "  level %2d  %-16s %4d" $level $cell [dict get $by_level $key]]
  }
  if {$worst_sink ne ""} {
    lappend lines [format "  slowest sink %s, %.3f ns after the mux output, %d buffers" \
      $worst_sink $worst_delay $worst_level]
  } else {
    puts "Error: no arrival at the sinks of u_${domain}_reset"
    set failed 1
  }
  lappend lines ""
  lappend summary [format "%-6s %6d %6d %8d %6d %10.1f %10.3f %10s %12s %d %s" \
    $domain [llength $sinks] $resets [llength $buffers] $depth $area $worst_delay \
    [lindex $slacks 0] [lindex $slacks 1] $worst_level $worst_sink]
}

lappend lines "Summary at $corner (delay from the bypass mux output, slack on the net's reset pins)"
lappend lines {*}$summary

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
# The core tree's delay and recovery are judged at ss, removal on every
# reset net at ff. A limit given for a corner that does not judge it fails,
# so that a wrong call cannot pass.
set limits {
  CORE_DELAY_LIMIT    slow delay    max
  CORE_RECOVERY_LIMIT slow recovery min
  REMOVAL_LIMIT       fast removal  min
}
foreach {name role figure bound} $limits {
  if {![info exists ::env($name)]} continue
  set limit $::env($name)
  if {($role eq "slow") != $slow} {
    lappend lines "FAIL $name is judged at [expr {$slow ? {ff} : {ss}}], not at $corner"
    set failed 1
    continue
  }
  foreach row [lrange $summary 1 end] {
    lassign $row domain pins resets buffers depth area delay recovery removal
    if {$figure ne "removal" && $domain ne "core"} continue
    set value [set $figure]
    if {![string is double -strict $value]} {
      lappend lines "FAIL $domain reset $figure has no figure"
      set failed 1
    } elseif {($bound eq "max" && $value > $limit) || ($bound eq "min" && $value < $limit)} {
      lappend lines [format "FAIL %s reset %s %s ns, limit %s %s ns" $domain $figure $value $bound $limit]
      set failed 1
    } else {
      lappend lines [format "pass %s reset %s %s ns, limit %s %s ns" $domain $figure $value $bound $limit]
    }
  }
}

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {[info exists ::env(BUFFER_LIST)]} {
  set list_file [open $::env(BUFFER_LIST) w]
  puts $list_file [join $buffer_names \n]
  close $list_file
}
if {$failed} {
  exit 1
}
