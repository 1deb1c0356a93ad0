# ==============================================================================
# port_slacks.tcl
# Worst setup and hold slack at every data port
# ==============================================================================

# One row a port: direction, worst setup and hold slack in ns ("none" where no
# path is timed), and whether a path of the port starts or ends at an SRAM.
proc write_port_slacks {file_name} {
  set out [open $file_name w]
  puts $out "port\tdirection\tsetup\thold\tsram"
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }

    set slacks {}
    foreach delay {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -sort_by_slack]
      } else {
        set paths [find_timing_paths -to $port -path_delay $delay -sort_by_slack]
      }
      if {[llength $paths]} {
        lappend slacks [format %.4f [get_property [lindex $paths 0] slack]]
      } else {
        lappend slacks none
      }
    }

    if {$direction eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    set sram 0
    foreach cell $cells {
      if {[string match sky130_sram_* [get_property $cell ref_name]]} {
        set sram 1
      }
    }

    puts $out [join [list $name $direction {*}$slacks $sram] \t]
  }
  close $out
}
