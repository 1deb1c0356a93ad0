# ==============================================================================
# power_units.tcl
# Workload power of every instance at tt
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
foreach name {DEF_FILE SIGNOFF_DIR SPEF_FILE SDC_FILE OUT_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
set def_file      $::env(DEF_FILE)
set spef_file     $::env(SPEF_FILE)
set sdc_file      $::env(SDC_FILE)
set activity_file $::env(SIGNOFF_DIR)/activity/activity.tcl
if {[info exists ::env(ACTIVITY_FILE)]} { set activity_file $::env(ACTIVITY_FILE) }
set sram_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set cell_lib      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

foreach file [list $def_file $spef_file $sdc_file $activity_file] {
  if {![file readable $file]} {
    puts "Error: cannot read $file"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
# The file is read as data before the design, so that a bad line stops the
# run early. Every line must be one net or pin entry, up to the trailing
# block of code, which is skipped.
set stream [open $activity_file r]
set line_number 0
set entries 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key rate duty]} {
    if {![string is double -strict $rate] || ![string is double -strict $duty]} {
      puts "Error: $activity_file:$line_number: bad figures"
      exit 1
    }
    set activity([regsub -all {\\(.)} $key {\1}]) [list $rate $duty]
    incr entries
  } elseif {[string match "foreach *" $line] && $entries > 0} {
    break
  } else {
    puts "Error: $activity_file:$line_number: unparsed line"
    exit 1
  }
}
close $stream

# ------------------------------------------------------------------------------
# Design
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

# The constraints are read as sign-off reads them, with every clock
# propagated through the built trees
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance pF

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
# Activity names use '.' for the hierarchy and for the pin
proc activity_key {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

set annotated 0
set connected 0
set used [dict create]
foreach port [get_ports *] {
  set key [activity_key $port]
  if {[info exists activity($key)]} {
    lassign $activity($key) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
    dict set used $key 1
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[get_nets -quiet -of_objects $pin] eq ""} continue
  if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
  incr connected
  set key [activity_key $pin]
  if {[info exists activity($key)]} {
    lassign $activity($key) rate duty
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    dict set used $key 1
    incr annotated
  }
}
puts "ACTIVITY entries $entries pins $connected annotated $annotated used [dict size $used]"
if {$annotated < 0.99 * $connected} {
  puts "Error: activity covers $annotated of $connected connected pins"
  exit 1
}

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------
report_power -digits 6 > $::env(OUT_DIR)/groups.rpt
report_power -digits 6

# ------------------------------------------------------------------------------
# Power by instance
# ------------------------------------------------------------------------------
# Each line gives the instance, its cell, whether an output carries a clock,
# the net on its first output, the net on its clock pin, one load of the
# output and each input that carries a clock with its net (pin=net). Tree cells and
# flops are put in their domain by the nets, and unnamed logic in the unit
# of the flop that it feeds.
set cells [list]
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] ne ""} { lappend cells $cell }
}
report_power -instances $cells -digits 9 -format json > $::env(OUT_DIR)/instances.json

# Pins are taken through -of_objects, because names with brackets would be
# read as patterns
set table [open $::env(OUT_DIR)/instances.tsv w]
puts $table "instance\tcell\tclock\tnet\tclock_net\tload\tclock_in"
set skipped 0
foreach cell $cells {
  set clock 0
  set net ""
  set clock_net ""
  set load ""
  set clock_in [list]
  foreach pin [get_pins -quiet -of_objects $cell] {
    set pin_net [get_nets -quiet -of_objects $pin]
    if {$pin_net eq "" || $pin_net eq "NULL"} continue
    # Supply pins of the macros carry no library pin and are left out
    if {[catch {get_property $pin lib_pin_name} pin_name]} {
      if {[incr skipped] <= 5} { puts "SKIPPED [get_full_name $pin]" }
      continue
    }
    set direction [get_property $pin direction]
    set has_clock [expr {![catch {get_property $pin clocks} clocks] && [llength $clocks] > 0}]
    if {$direction eq "output"} {
      if {$net eq ""} {
        set net [get_full_name $pin_net]
        foreach other [get_pins -quiet -of_objects $pin_net] {
          if {[get_property $other direction] eq "input"} {
            set load [get_full_name [get_cells -of_objects $other]]
            break
          }
        }
      }
      if {$has_clock} { set clock 1 }
    } else {
      if {$pin_name eq "CLK" || $pin_name eq "clk1"} { set clock_net [get_full_name $pin_net] }
      if {$has_clock} { lappend clock_in "$pin_name=[get_full_name $pin_net]" }
    }
  }
  puts $table [join [list [get_full_name $cell] [get_property $cell ref_name] $clock $net $clock_net $load \
                      [join $clock_in " "]] \t]
}
close $table
puts "INSTANCES [llength $cells] pins without a library pin $skipped"
