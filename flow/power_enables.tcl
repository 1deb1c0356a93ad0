# ==============================================================================
# power_enables.tcl
# Setup slack of bank enables at ss
# ==============================================================================

foreach name {RESULTS_DIR HANDOFF_DIR SPEF_FILE OUT_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
set def_file  $::env(RESULTS_DIR)/6_final.def
set spef_file $::env(SPEF_FILE)
set sdc_file  $::env(HANDOFF_DIR)/sdc/struvite_demod_func_flat_ss_100C_1v60.sdc
set flop_file $::env(OUT_DIR)/bank_flops.txt
set sram_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
foreach file [list $def_file $spef_file $sdc_file $flop_file] {
  if {![file readable $file]} {
    puts "Error: cannot read $file"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design at ss
# ------------------------------------------------------------------------------
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $sram_dir/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $sram_dir/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_def $def_file
read_spef $spef_file
read_sdc $sdc_file
report_wns

# ------------------------------------------------------------------------------
# Enable pins of each bank
# ------------------------------------------------------------------------------
# An enable flop takes the enable on DE. A flop without DE has the enable
# mux ahead of D, so D is checked instead.
# Cells are found by name in a table, because names with brackets would be
# read as patterns
foreach cell [get_cells *] {
  set cell_by_name([string map {\\ {}} [get_full_name $cell]]) $cell
}
set stream [open $flop_file r]
set table [open $::env(OUT_DIR)/enable_slack.txt w]
set worst_pins [dict create]
while {[gets $stream line] >= 0} {
  lassign $line bank instance
  if {![info exists cell_by_name($instance)]} {
    puts "Error: no instance $instance"
    exit 1
  }
  set pins [dict create]
  foreach pin [get_pins -of_objects $cell_by_name($instance)] {
    if {![catch {get_property $pin lib_pin_name} name]} { dict set pins $name $pin }
  }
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
set group_file $::env(OUT_DIR)/signal_groups.txt
if {![file readable $group_file]} {
  puts "Error: cannot read $group_file"
  exit 1
}
foreach net [get_nets *] {
  set key [string map {\\ {}} [get_full_name $net]]
  set base [regsub {(\[\d+\])+$} $key {}]
  lappend nets_by_base($base) $net
}
foreach {name cell} [array get cell_by_name] {
  if {![regexp {^([^$]+)\$} $name -> base]} continue
  lappend cells_by_base([regsub {(\[\d+\])+$} $base {}]) $cell
}
set stream [open $group_file r]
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
