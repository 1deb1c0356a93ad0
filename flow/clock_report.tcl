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
# A tree runs through buffers, inverters and delay cells. Every other load is
# a sink: registers, lockup latches, SRAM clock pins and the root gate.
proc tree_sinks {net} {
  set sinks {}
  set buffers 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} [get_property $cell ref_name]]} {
        incr buffers
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pending [get_nets -of_objects $output]
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  return [list $sinks $buffers]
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
# The gated core tree is measured from the root gate's output. The ungated
# branch and the other clocks are measured from their ports.
set root_gate_name u_clock_control/u_root_gate/u_cell
set root_gate      [get_cells $root_gate_name]
set gate_output    [get_pins $root_gate_name/GCLK]
set gate_input     [get_pins $root_gate_name/CLK]

set domains {}
foreach {domain clock root} {
  core_gated   core_clk gate
  core_ungated core_clk port
  rx           rx_clk   port
  dsp          dsp_clk  port
  ring         ring_clk port
} {
  if {$root eq "gate"} {
    lassign [tree_sinks [get_nets -of_objects $gate_output]] sinks buffers
  } else {
    lassign [tree_sinks [get_nets -of_objects [get_ports $clock]]] sinks buffers
  }
  set registers {}
  foreach pin $sinks {
    if {[get_full_name $pin] ne [get_full_name $gate_input]} {
      lappend registers $pin
    }
  }
  lappend domains [list $domain $clock $root $registers $buffers]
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
  lassign $entry domain clock root registers buffers
  foreach corner {slow fast} {
    set root_arrival 0.0
    if {$root eq "gate"} {
      set root_arrival [late_arrival $gate_output $clock $corner]
    }
    set arrivals {}
    foreach pin $registers {
      set arrival [late_arrival $pin $clock $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0 || $root_arrival eq ""} {
      lappend lines [format "%-13s %-6s %6d %8d %10s %10s %10s %8s  FAIL (no arrival)" \
        $domain $corner [llength $registers] $buffers - - - -]
      incr failures
      continue
    }
    set first [tcl::mathfunc::min {*}$arrivals]
    set last  [tcl::mathfunc::max {*}$arrivals]
    set insertion [expr {$last - $root_arrival}]
    set skew      [expr {$last - $first}]
    set status pass
    if {$insertion > $latency_limit || $skew > $skew_limit || $buffers == 0} {
      set status FAIL
      incr failures
    }
    lappend lines [format "%-13s %-6s %6d %8d %10.3f %10.3f %10.3f %8.3f  %s" \
      $domain $corner [llength $arrivals] $buffers $root_arrival $insertion \
      [expr {$first - $root_arrival}] $skew $status]
  }
}

# The whole core clock, both branches from the port, is given for reference.
foreach corner {slow fast} {
  set arrivals {}
  foreach entry $domains {
    lassign $entry domain clock root registers buffers
    if {$clock ne "core_clk"} continue
    foreach pin $registers {
      set arrival [late_arrival $pin $clock $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  lappend lines [format "%-13s %-6s %6d %8s %10.3f %10.3f %10.3f %8.3f  %s" \
    core_all $corner [llength $arrivals] - 0.0 [tcl::mathfunc::max {*}$arrivals] \
    [tcl::mathfunc::min {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] reference]
}

lappend lines ""
if {$failures > 0} {
  lappend lines "FAIL: $failures tree measurements over their limits"
} else {
  lappend lines "PASS: every tree within its limits at both corners"
}

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

report_clock_skew -digits 3
if {$failures > 0} {
  exit 1
}
