# ==============================================================================
# clock_report.tcl
# Insertion delay and skew of each clock tree
# ==============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A routed database is extracted and the SPEF read back, since the timer
# sees extracted wires only from a SPEF. A placed one is estimated.
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[[$block findNet core_clk] getWire] ne "NULL"} {
  set spef [file rootname $::env(REPORT_FILE)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# ------------------------------------------------------------------------------
# Tree tracing
# ------------------------------------------------------------------------------
# A tree runs through buffers, inverters, delay cells and clock gates. Every
# other load is a sink: registers, lockup latches and SRAM clock pins. Each
# sink is owned by the nearest gate above it, and each gate by the gate above
# it. The pins in stops end a trace, as the root gate ends the ungated branch.
proc is_clock_gate {cell} {
  return [regexp {__s?dlclkp_\d+$} [get_property $cell ref_name]]
}

proc trace_tree {net owner stops} {
  set sinks {}
  set gates {}
  set buffers 0
  set pending [list [list $net $owner]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net owner
    set pending [lrange $pending 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[lsearch -exact $stops [get_full_name $pin]] >= 0} continue
      set cell [get_cells -of_objects $pin]
      set ref  [get_property $cell ref_name]
      if {[is_clock_gate $cell] && [string match */CLK [get_full_name $pin]]} {
        set gate [get_full_name $cell]
        lappend gates [list $gate $owner]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set gclk_net [get_nets -quiet -of_objects $output]
          if {[llength $gclk_net] > 0} {
            lappend pending [list $gclk_net $gate]
          }
        }
      } elseif {[regexp {__diode_} $ref]} {
        # An antenna diode loads the net but takes no clock
        continue
      } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $ref]} {
        incr buffers
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {[llength $output_net] > 0} {
            lappend pending [list $output_net $owner]
          }
        }
      } else {
        lappend sinks [list $pin $owner]
      }
    }
  }
  return [list $sinks $gates $buffers]
}

# Late arrival of the clock's rising source edge at a pin, which may see it
# inverted, as a lockup latch does.
proc late_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  if {$rise_late ne "---"} {
    return $rise_late
  }
  if {$fall_late ne "---"} {
    return $fall_late
  }
  return ""
}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------
# The core domain is every sink behind the root gate, measured from its
# output and judged against the limits, the spare flops included. Its two
# trees are also given apart: the registers' tree through every gate below
# the root gate, and the spare flops' own tree behind their delay cell. The
# ungated branch, which lies ahead of the root gate, and the other clocks are
# measured from their ports.
set root_gate_name u_clock_control/u_root_gate/u_cell
set gate_output    [get_pins $root_gate_name/GCLK]
set gate_input     [get_full_name [get_pins $root_gate_name/CLK]]
set spare_input    [get_pins -quiet clock_spares_delay/A]
if {[llength $spare_input] != 1} {
  error "no spare clock delay cell clock_spares_delay"
}
set spare_stop     [get_full_name $spare_input]

set domains {}
set gate_rows {}
foreach {domain clock root} {
  core         core_clk behind
  core_gated   core_clk gate
  core_spare   core_clk spare
  core_ungated core_clk port
  rx           rx_clk   port
  dsp          dsp_clk  port
  ring         ring_clk port
} {
  if {$root eq "behind"} {
    lassign [trace_tree [get_nets -of_objects $gate_output] $root_gate_name {}] sinks gates buffers
    set gates {}
  } elseif {$root eq "gate"} {
    lassign [trace_tree [get_nets -of_objects $gate_output] $root_gate_name [list $spare_stop]] sinks gates buffers
    set gates [linsert $gates 0 [list $root_gate_name ""]]
  } elseif {$root eq "spare"} {
    lassign [trace_tree [get_nets -of_objects [get_pins clock_spares_delay/X]] "" {}] sinks gates buffers
    incr buffers
  } else {
    lassign [trace_tree [get_nets -of_objects [get_ports $clock]] "" [list $gate_input]] \
      sinks gates buffers
  }
  lappend domains [list $domain $clock $root $sinks $buffers]
  foreach gate $gates {
    lappend gate_rows [list $domain $clock $root {*}$gate]
  }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
set arrivals [dict create]
set root_arrivals [dict create]
foreach entry $domains {
  lassign $entry domain clock root sinks buffers
  foreach corner {slow fast} {
    set root_arrival 0.0
    if {$root in {behind gate spare}} {
      set root_arrival [late_arrival $gate_output $clock $corner]
    }
    dict set root_arrivals $domain $corner $root_arrival
    foreach sink $sinks {
      set pin [lindex $sink 0]
      set arrival [late_arrival $pin $clock $corner]
      if {$arrival ne ""} {
        dict set arrivals [get_full_name $pin] $corner $arrival
      }
    }
  }
}

# Arrivals at the sinks behind a gate at any depth, less the domain's root
proc gate_arrivals {gate sinks gates corner root_arrival} {
  global arrivals
  set owners [list $gate]
  set added 1
  while {$added} {
    set added 0
    foreach entry $gates {
      lassign $entry name parent
      if {[lsearch -exact $owners $parent] >= 0 && [lsearch -exact $owners $name] < 0} {
        lappend owners $name
        set added 1
      }
    }
  }
  set delays {}
  set count 0
  foreach sink $sinks {
    lassign $sink pin owner
    if {[lsearch -exact $owners $owner] < 0} continue
    incr count
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name $corner]} {
      lappend delays [expr {[dict get $arrivals $name $corner] - $root_arrival}]
    }
  }
  return [list $count $delays]
}

# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------
# Insertion delay is the latest late arrival at a sink less that at the root.
# Skew is the spread of late arrivals over the sinks of one tree, so that the
# derates do not count as skew.
set latency_limit $::env(LATENCY_LIMIT)
set skew_limit    $::env(SKEW_LIMIT)
set failures 0
set lines {}
lappend lines "Clock trees of $::env(ODB_FILE) ($parasitics parasitics)"
lappend lines "Limits: insertion delay $latency_limit ns, skew $skew_limit ns"
lappend lines ""
lappend lines [format "%-13s %-6s %6s %8s %10s %10s %10s %8s  %s" \
  domain corner sinks buffers root_ns insert_ns first_ns skew_ns status]

foreach entry $domains {
  lassign $entry domain clock root sinks buffers
  foreach corner {slow fast} {
    set root_arrival [dict get $root_arrivals $domain $corner]
    set values {}
    foreach sink $sinks {
      set name [get_full_name [lindex $sink 0]]
      if {[dict exists $arrivals $name $corner]} {
        lappend values [dict get $arrivals $name $corner]
      }
    }
    if {[llength $values] == 0 || $root_arrival eq ""} {
      lappend lines [format "%-13s %-6s %6d %8d %10s %10s %10s %8s  FAIL (no arrival)" \
        $domain $corner [llength $sinks] $buffers - - - -]
      incr failures
      continue
    }
    set first [tcl::mathfunc::min {*}$values]
    set last  [tcl::mathfunc::max {*}$values]
    set insertion [expr {$last - $root_arrival}]
    set skew      [expr {$last - $first}]
    set status pass
    if {$insertion > $latency_limit || $skew > $skew_limit || $buffers == 0} {
      set status FAIL
      incr failures
    }
    lappend lines [format "%-13s %-6s %6d %8d %10.3f %10.3f %10.3f %8.3f  %s" \
      $domain $corner [llength $values] $buffers $root_arrival $insertion \
      [expr {$first - $root_arrival}] $skew $status]
  }
}

# The whole core clock, both branches from the port, is given for reference.
foreach corner {slow fast} {
  set values {}
  foreach entry $domains {
    lassign $entry domain clock root sinks buffers
    if {$clock ne "core_clk" || $domain eq "core"} continue
    foreach sink $sinks {
      set name [get_full_name [lindex $sink 0]]
      if {[dict exists $arrivals $name $corner]} {
        lappend values [dict get $arrivals $name $corner]
      }
    }
  }
  lappend lines [format "%-13s %-6s %6d %8s %10.3f %10.3f %10.3f %8.3f  %s" \
    core_all $corner [llength $values] - 0.0 [tcl::mathfunc::max {*}$values] \
    [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] reference]
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Own sinks are those whose nearest gate this is, all sinks those at any
# depth. Delays run from the domain's root to the sinks behind the gate.
lappend lines ""
lappend lines [format "%-56s %-12s %5s %5s %15s %15s  %s" \
  gate domain own all slow_ns fast_ns status]
foreach row [lsort -dictionary -index 3 $gate_rows] {
  lassign $row domain clock root gate parent
  foreach entry $domains {
    if {[lindex $entry 0] eq $domain} {
      set sinks [lindex $entry 3]
    }
  }
  set gates {}
  foreach other $gate_rows {
    if {[lindex $other 0] eq $domain} {
      lappend gates [lrange $other 3 4]
    }
  }
  set own 0
  foreach sink $sinks {
    if {[lindex $sink 1] eq $gate} {
      incr own
    }
  }
  set status pass
  set ranges {}
  foreach corner {slow fast} {
    set root_arrival [dict get $root_arrivals $domain $corner]
    if {$root_arrival eq ""} {
      set status "FAIL (no arrival)"
      lappend ranges -
      continue
    }
    lassign [gate_arrivals $gate $sinks $gates $corner $root_arrival] count delays
    if {[llength $delays] < $count} {
      set status "FAIL (no arrival)"
    }
    if {[llength $delays] == 0} {
      lappend ranges -
      continue
    }
    lappend ranges [format "%.3f-%.3f" [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  }
  if {$count == 0} {
    set status "FAIL (no sinks)"
  }
  if {$status ne "pass"} {
    incr failures
  }
  lappend lines [format "%-56s %-12s %5d %5d %15s %15s  %s" \
    $gate $domain $own $count {*}$ranges $status]
}

lappend lines ""
if {$failures > 0} {
  lappend lines "FAIL: $failures clock tree measurements over their limits or without sinks"
} else {
  lappend lines "PASS: every tree within its limits at both corners, every gate with sinks"
}

report_clock_skew -digits 3

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures > 0} {
  exit 1
}
