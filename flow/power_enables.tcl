# ==============================================================================
# power_enables.tcl
# Enable slacks of banks and clock gates at one corner
# ==============================================================================

foreach name {DEF_FILE SPEF_FILE SDC_FILE CORNER OUT_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
set corner    $::env(CORNER)
set def_file  $::env(DEF_FILE)
set spef_file $::env(SPEF_FILE)
set sdc_file  $::env(SDC_FILE)
set flop_file $::env(OUT_DIR)/bank_flops.txt
set sram_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set cell_lib  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib
# Bank and operand slacks are wanted at the slow corner only
set slow [string match ss_* $corner]
set inputs [list $def_file $spef_file $sdc_file $cell_lib]
if {$slow} { lappend inputs $flop_file $::env(OUT_DIR)/signal_groups.txt }
foreach file $inputs {
  if {![file readable $file]} {
    puts "Error: cannot read $file"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design at the corner
# ------------------------------------------------------------------------------
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $sram_dir/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_liberty $cell_lib
read_liberty $sram_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $sram_dir/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_def $def_file
read_spef $spef_file

# The constraints are read as sign-off reads them: propagated clocks through
# the built trees and on-chip variation, so that the derates apply
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ns -capacitance pF
report_wns
report_worst_slack -min

# Cells are found by name in a table, because names with brackets would be
# read as patterns
foreach cell [get_cells *] {
  set cell_by_name([string map {\\ {}} [get_full_name $cell]]) $cell
}

proc lib_pins {cell} {
  set pins [dict create]
  foreach pin [get_pins -of_objects $cell] {
    if {![catch {get_property $pin lib_pin_name} name]} { dict set pins $name $pin }
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Enable pins of the clock gates
# ------------------------------------------------------------------------------
# The GATE pin of a latch-based gate carries the cell's own setup and hold
# checks against CLK.
set gates [list]
foreach {name cell} [array get cell_by_name] {
  if {[regexp {__sdlclkp_\d+$} [get_property $cell ref_name]]} { lappend gates $name }
}
if {[llength $gates] == 0} {
  puts "Error: no clock gate in the netlist"
  exit 1
}
set table [open $::env(OUT_DIR)/gate_slack_[string range $corner 0 1].txt w]
foreach name [lsort $gates] {
  set cell $cell_by_name($name)
  set pin [dict get [lib_pins $cell] GATE]
  puts $table [join [list $name [get_property $cell ref_name] [get_property $pin slack_max] \
                      [get_property $pin slack_min]] \t]
}
close $table
puts "GATES [llength $gates] at $corner"

# Sample paths of the tightest gate
set worst [lindex [lsort -real -index 1 [lmap name $gates {
  list $name [get_property [dict get [lib_pins $cell_by_name($name)] GATE] [expr {$slow ? "slack_max" : "slack_min"}]]
}]] 0 0]
set pin [dict get [lib_pins $cell_by_name($worst)] GATE]
report_checks -path_delay [expr {$slow ? "max" : "min"}] -to $pin -format full -digits 3
if {!$slow} { exit 0 }

# ------------------------------------------------------------------------------
# Enable logic of each gate
# ------------------------------------------------------------------------------
# The cone runs back from GATE to flops, macros and ports. A cell is owned by
# the gate when every load of its outputs is the gate or another owned cell.
# Scan inputs (SCD) are not counted as loads, because every flop drives the
# next one in its chain.
proc output_loads {cell} {
  set loads [list]
  foreach pin [get_pins -of_objects $cell] {
    if {[catch {get_property $pin lib_pin_name}] || [get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] ne "input"} continue
      if {![catch {get_property $other lib_pin_name} name] && $name eq "SCD"} continue
      lappend loads $other
    }
  }
  return $loads
}

proc is_register {cell} {
  set ref [get_property $cell ref_name]
  return [expr {[regexp {__(s?e?df|s?dl[xrc])} $ref] || [string match sky130_sram_* $ref]}]
}

set table [open $::env(OUT_DIR)/gate_cones.txt w]
foreach name [lsort $gates] {
  set gate_pin [dict get [lib_pins $cell_by_name($name)] GATE]
  set logic [dict create]
  set registers [dict create]
  set stack [list $gate_pin]
  while {[llength $stack] > 0} {
    set pin [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    foreach driver [get_pins -quiet -of_objects $net] {
      if {[get_property $driver direction] ne "output"} continue
      set cell [get_cells -of_objects $driver]
      set key [get_full_name $cell]
      if {[dict exists $logic $key] || [dict exists $registers $key]} continue
      if {[is_register $cell]} {
        dict set registers $key $cell
        continue
      }
      dict set logic $key $cell
      foreach input [get_pins -of_objects $cell] {
        if {![catch {get_property $input lib_pin_name}] && [get_property $input direction] eq "input"} {
          lappend stack $input
        }
      }
    }
  }

  set owned [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach members [list $logic $registers] {
      dict for {key cell} $members {
        if {[dict exists $owned $key]} continue
        set mine 1
        foreach load [output_loads $cell] {
          if {$load eq $gate_pin} continue
          if {![dict exists $owned [get_full_name [get_cells -of_objects $load]]]} {
            set mine 0
            break
          }
        }
        if {$mine} {
          dict set owned $key 1
          set changed 1
        }
      }
    }
  }
  puts $table [join [list $name [dict size $logic] [dict size $registers] [join [dict keys $owned] " "]] \t]
}
close $table
puts "CONES written"

# ------------------------------------------------------------------------------
# Enable pins of each bank
# ------------------------------------------------------------------------------
# An enable flop takes the enable on DE. A flop without DE has the enable
# mux ahead of D, so D is checked instead.
set stream [open $flop_file r]
set table [open $::env(OUT_DIR)/enable_slack.txt w]
set worst_pins [dict create]
while {[gets $stream line] >= 0} {
  lassign $line bank instance
  if {![info exists cell_by_name($instance)]} {
    puts "Error: no instance $instance"
    exit 1
  }
  set pins [lib_pins $cell_by_name($instance)]
  if {[dict exists $pins DE]} {
    set pin [dict get $pins DE]
  } else {
    set pin [dict get $pins D]
  }
  set slack [get_property $pin slack_max]
  puts $table "$bank\t$instance\t[get_property $pin lib_pin_name]\t$slack"
  if {![dict exists $worst_pins $bank] || $slack < [lindex [dict get $worst_pins $bank] 1]} {
    dict set worst_pins $bank [list $pin $slack]
  }
}
close $stream
close $table

# Sample paths of the four tightest banks
set order [lsort -real -index 1 [lmap {bank entry} $worst_pins {list $bank [lindex $entry 1]}]]
foreach item [lrange $order 0 3] {
  set pin [lindex [dict get $worst_pins [lindex $item 0]] 0]
  puts "BANK [lindex $item 0]"
  report_checks -path_delay max -to $pin -format full -digits 3
}

# ------------------------------------------------------------------------------
# Slack of unit enables and operand registers
# ------------------------------------------------------------------------------
# Each group lists netlist names. A net matches its name exactly or with
# bit indices after it, and its slack is that of its driver pin. Where the
# router renamed a register's output net, the register is found by its own
# name (up to the '$' that synthesis appends) and its outputs are taken.
foreach net [get_nets *] {
  set key [string map {\\ {}} [get_full_name $net]]
  set base [regsub {(\[\d+\])+$} $key {}]
  lappend nets_by_base($base) $net
}
foreach {name cell} [array get cell_by_name] {
  if {![regexp {^([^$]+)\$} $name -> base]} continue
  lappend cells_by_base([regsub {(\[\d+\])+$} $base {}]) $cell
}
set stream [open $::env(OUT_DIR)/signal_groups.txt r]
set table [open $::env(OUT_DIR)/signal_slack.txt w]
while {[gets $stream line] >= 0} {
  set group [lindex [split $line \t] 0]
  set names [lrange [split $line \t] 1 end]
  set worst ""
  set worst_net ""
  set count 0
  foreach name $names {
    set drivers [list]
    if {[info exists nets_by_base($name)]} {
      foreach net $nets_by_base($name) {
        lappend drivers {*}[get_pins -quiet -of_objects $net]
      }
    } elseif {[info exists cells_by_base($name)]} {
      foreach cell $cells_by_base($name) {
        lappend drivers {*}[get_pins -quiet -of_objects $cell]
      }
    }
    foreach pin $drivers {
      if {[get_property $pin direction] ne "output"} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} continue
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_net [get_full_name $pin]
      }
    }
  }
  if {$count == 0} {
    puts "Error: no timed net for group $group"
    exit 1
  }
  puts $table "$group\t$count\t$worst\t$worst_net"
}
close $stream
close $table
puts "SIGNAL SLACK written"
