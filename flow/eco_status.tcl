# ==============================================================================
# eco_status.tcl
# Release 2.1.1 metal-only change from spare cells
# ==============================================================================

# The change works on release 2.1's routed database and touches only wires and
# pin connections. It holds the 27 status registers of the core out of reset,
# adds the last_modulation register of the ring from a spare flop with a load
# mux and a scan mux, and puts that register and a constant 1 into the capture
# of ring bits 50 and 60. No cell is added, removed, moved or resized.

set_thread_count $::env(THREADS)
read_db $::env(ODB_IN)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report [open $::env(REPORT_FILE) w]

proc fail {message} {
  utl::error FLW 960 $message
}

# Names in the database keep the netlist's escapes (u_reg_ring\/ring\[50\]).
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { fail "No instance $name." }
  return $inst
}

proc one_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { fail "[llength $found] instances match $pattern." }
  return [lindex $found 0]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $name." }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} { fail "[$inst getName]/$name is not connected." }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] xa ya
  lassign [centre $b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  fail "[$net getName] has no driving cell."
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# dont_touch is cleared on every cell and net before its pins change, and
# restored after, because the database refuses to edit a dont_touch object.
set ::changed_nets  {}
set ::touched_insts {}
set ::dont_touch    {}

proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::dont_touch $object
  }
}

proc mark_net {net} {
  if {[lsearch -exact $::changed_nets $net] < 0} {
    release $net
    lappend ::changed_nets $net
  }
}

proc attach {inst pin_name net} {
  set iterm [pin $inst $pin_name]
  release $inst
  if {[lsearch -exact $::touched_insts $inst] < 0} { lappend ::touched_insts $inst }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark_net $old
    $iterm disconnect
  }
  mark_net $net
  $iterm connect $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { fail "Net $name already exists." }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------
# A cluster is taken from the nearest spare flop. Every cell that the change
# takes must still be a spare: all inputs on the cluster's tie net and no
# output connected.
proc nearest_cluster {target} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_c(\d+)_flop$} [$inst getName] -> cluster]} continue
    set d [distance $inst $target]
    if {$best eq "" || $d < [lindex $best 1]} { set best [list $cluster $d] }
  }
  if {$best eq ""} { fail "The database has no spare cluster." }
  return [lindex $best 0]
}

proc take {cluster role master} {
  set inst [inst spare_c${cluster}_$role]
  set tie  "spare_c${cluster}_lo"
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
    fail "[$inst getName] is [[$inst getMaster] getName], not $master."
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && !($role eq "tie" && $name eq "LO")} {
        fail "[$inst getName]/$name is in use."
      }
    } elseif {$name eq "CLK"} {
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { fail "[$inst getName]/CLK is not on a clock net." }
    } elseif {$net eq "NULL" || [$net getName] ne $tie} {
      fail "[$inst getName]/$name is not on $tie."
    }
  }
  puts $::report [format "  %-22s %-24s" [$inst getName] $master]
  return $inst
}

# ------------------------------------------------------------------------------
# Existing logic, by query
# ------------------------------------------------------------------------------
set ring_50      [one_inst {u_reg_ring/ring\[50\]$*}]
set ring_60      [one_inst {u_reg_ring/ring\[60\]$*}]
set snapshot     [one_inst {u_reg_ring/snapshot\[0\]$*}]
set last_phase   [one_inst {u_reg_ring/last_phase$*}]
set status_ack   [one_inst {u_reg_ring/status_ack$*}]

set status_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_burst_control/status_(phase|symbols\[\d+\]|frequency\[\d+\])\$} [plain [$inst getName]]]} {
    lappend status_flops $inst
  }
}
if {[llength $status_flops] != 27} { fail "[llength $status_flops] held status registers, not 27." }

# The modulation is bit 0 of the configuration word (Struvite-DEMOD Interface
# Specification, section 5.2), and snapshot[0] holds it.
set modulation [pin_net $snapshot Q]

# The status load enable is the select of last_phase's load gate: that gate
# takes last_phase itself and the core's status_phase on its other pins.
set load_gate [[driver [pin_net $last_phase D]] getInst]
if {[[$load_gate getMaster] getName] ne "sky130_fd_sc_hd__a22o_1"
    || [[pin_net $load_gate A2] getName] ne [[pin_net $last_phase Q] getName]
    || [plain [[pin_net $load_gate B1] getName]] ne "u_burst_control/status_phase"} {
  fail "last_phase's load gate [$load_gate getName] is not the expected a22o_1."
}
set load_enable [pin_net $load_gate B2]

# The new register sits in the ring domain's chain just ahead of status_ack,
# on status_ack's clock leaf, reset net and scan enable.
set ring_clock   [pin_net $status_ack CLK]
set ring_reset   [pin_net $status_ack RESET_B]
set scan_enable  [pin_net $status_ack SCE]
set chain_before [pin_net $status_ack SCD]
set chain_driver [[driver $chain_before] getInst]
if {![string match {u_reg_ring/*} [plain [$chain_driver getName]]]
    || [[pin_net $chain_driver CLK] getName] ne [$ring_clock getName]} {
  fail "status_ack's scan input comes from [$chain_driver getName], not a ring register on its leaf."
}
if {![string match *ring_clk* [$ring_clock getName]]} { fail "[$ring_clock getName] is no ring_clk leaf." }

# Capture nets of the ring_capture port, through its buffers and inverters
set capture_nets {}
set pending [list [list [[$block findBTerm ring_capture] getNet] 1]]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net polarity
  if {$polarity && [llength [$net getBTerms]] == 0} { lappend capture_nets $net }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {__(clk)?(buf|inv)_\d+$} $master -> clk kind]} continue
    set output [pin_net [$iterm getInst] [expr {$kind eq "inv" ? "Y" : "X"}]]
    lappend pending [list $output [expr {$kind eq "inv" ? !$polarity : $polarity}]]
  }
}

proc nearest_net {nets target} {
  set best ""
  foreach net $nets {
    set d [distance [[driver $net] getInst] $target]
    if {$best eq "" || $d < [lindex $best 1]} { set best [list $net $d] }
  }
  return [lindex $best 0]
}

# ------------------------------------------------------------------------------
# Cells taken
# ------------------------------------------------------------------------------
# South cluster: the register, its scan mux, the ring[60] gate and the hold
# of the status symbols. North cluster: the load mux beside the snapshot, the
# ring[50] gate and the hold of the status phase and frequency.
set south [nearest_cluster $status_ack]
set north [nearest_cluster $snapshot]
if {$south eq $north} { fail "One cluster serves both ends of the change." }
puts $report "Clusters: south $south, north $north"
puts $report "Cells taken:"

set flop          [take $south flop  dfrtp_1]
set scan_mux      [take $south mux   mux2_1]
set south_inv     [take $south inv_0 inv_2]
set ring_60_nor   [take $south nor_0 nor2_1]
set ring_60_inv   [take $south inv_1 inv_2]
set south_tie     [take $south tie   conb_1]
set load_mux      [take $north mux   mux2_1]
set north_buf     [take $north buf   buf_2]
set north_inv     [take $north inv_0 inv_2]
set ring_50_aoi   [take $north aoi   a21oi_1]
set ring_50_inv   [take $north inv_1 inv_2]
set north_tie     [take $north tie   conb_1]

set ring_50_next  [pin_net $ring_50 D]
set ring_60_next  [pin_net $ring_60 D]
set south_capture [nearest_net $capture_nets $ring_60_nor]
set north_capture [nearest_net $capture_nets $ring_50_aoi]

# ------------------------------------------------------------------------------
# last_modulation register
# ------------------------------------------------------------------------------
set last_modulation       [new_net eco_last_modulation]
set last_modulation_n     [new_net eco_last_modulation_n]
set last_modulation_north [new_net eco_last_modulation_north]
set load_next             [new_net eco_last_modulation_load]
set load_south            [new_net eco_last_modulation_load_south]
set flop_next             [new_net eco_last_modulation_d]

attach $flop CLK     $ring_clock
attach $flop RESET_B $ring_reset
attach $flop D       $flop_next
attach $flop Q       $last_modulation

# Scan mux ahead of the register, then on to status_ack
attach $scan_mux S   $scan_enable
attach $scan_mux A1  $chain_before
attach $scan_mux A0  $load_south
attach $scan_mux X   $flop_next
attach $status_ack SCD $last_modulation

# The register's value goes north through an inverter pair, and the load mux
# comes back south on the spare buffer, because each wire spans the 242 um
# between the clusters.
attach $south_inv A $last_modulation
attach $south_inv Y $last_modulation_n
attach $north_inv A $last_modulation_n
attach $north_inv Y $last_modulation_north

attach $load_mux S  $load_enable
attach $load_mux A1 $modulation
attach $load_mux A0 $last_modulation_north
attach $load_mux X  $load_next
attach $north_buf A $load_next
attach $north_buf X $load_south

# ------------------------------------------------------------------------------
# Capture of ring bits 50 and 60
# ------------------------------------------------------------------------------
# The existing next-state gates give 0 during a capture, so bit 50 becomes
# next | (capture & last_modulation) and bit 60 next | capture.
set ring_50_n [new_net eco_ring_50_n]
set ring_50_d [new_net eco_ring_50_d]
attach $ring_50_aoi A1 $north_capture
attach $ring_50_aoi A2 $last_modulation_north
attach $ring_50_aoi B1 $ring_50_next
attach $ring_50_aoi Y  $ring_50_n
attach $ring_50_inv A  $ring_50_n
attach $ring_50_inv Y  $ring_50_d
attach $ring_50 D      $ring_50_d

set ring_60_n [new_net eco_ring_60_n]
set ring_60_d [new_net eco_ring_60_d]
attach $ring_60_nor A $ring_60_next
attach $ring_60_nor B $south_capture
attach $ring_60_nor Y $ring_60_n
attach $ring_60_inv A $ring_60_n
attach $ring_60_inv Y $ring_60_d
attach $ring_60 D     $ring_60_d

# ------------------------------------------------------------------------------
# Status registers held out of reset
# ------------------------------------------------------------------------------
# Each reset pin goes to the HI output of the nearer of the two clusters.
set south_high [new_net eco_tie_high_c$south]
set north_high [new_net eco_tie_high_c$north]
attach $south_tie HI $south_high
attach $north_tie HI $north_high
foreach inst $status_flops {
  if {[distance $inst $south_tie] <= [distance $inst $north_tie]} {
    attach $inst RESET_B $south_high
  } else {
    attach $inst RESET_B $north_high
  }
}

foreach object [list $last_modulation $last_modulation_n $last_modulation_north $load_next $load_south \
    $flop_next $ring_50_n $ring_50_d $ring_60_n $ring_60_d $south_high $north_high] {
  lappend ::dont_touch $object
}
foreach inst $::touched_insts {
  if {[string match spare_* [$inst getName]]} { lappend ::dont_touch $inst }
}

# ------------------------------------------------------------------------------
# Plan: length and transition of every net that changed
# ------------------------------------------------------------------------------
# Half-perimeter length from the pin places, and the worst transition on the
# net at the slow corner with placement parasitics.
estimate_parasitics -placement
puts $report ""
puts $report "Nets changed:"
puts $report [format "  %-44s %-26s %5s %8s %9s" net driver pins "hpwl_um" "slew_ns"]
set plan_failed 0
foreach net $::changed_nets {
  set x_low 1e12
  set y_low 1e12
  set x_high -1e12
  set y_high -1e12
  set pins 0
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    set x_low  [expr {min($x_low, $x)}]
    set y_low  [expr {min($y_low, $y)}]
    set x_high [expr {max($x_high, $x)}]
    set y_high [expr {max($y_high, $y)}]
    incr pins
  }
  set length [expr {$pins > 1 ? double($x_high - $x_low + $y_high - $y_low) / $dbu : 0.0}]
  set source "-"
  set slew   0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [string map {sky130_fd_sc_hd__ ""} [[[$iterm getInst] getMaster] getName]]
    }
    set sta_pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$sta_pin ne ""} {
      set value [get_property $sta_pin slew_max]
      if {$value ne "" && $value > $slew} { set slew $value }
    }
  }
  if {[$net getSigType] ne "CLOCK" && $slew > 0.5} { set plan_failed 1 }
  puts $report [format "  %-44s %-26s %5d %8.1f %9.3f" [$net getName] $source $pins $length $slew]
}
if {$plan_failed} {
  puts $report "FAIL: a changed net exceeds 0.5 ns of transition at the slow corner"
}
close $report
if {$plan_failed} { fail "A changed net exceeds 0.5 ns of transition; see $::env(REPORT_FILE)." }
if {[info exists ::env(PLAN_ONLY)] && $::env(PLAN_ONLY)} { exit }

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
# Only the changed nets lose their wires. Global routing then guides them
# alone, and the detailed router repairs around them on met1 to met4.
# The layer capacities are those of the routing stage (route_setup.tcl).
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -clock met3-met4
set_routing_layers -signal met1-met4

global_route -start_incremental
foreach net $::changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $::env(DRC_REPORT) -verbose 1

check_antennas -report_file $::env(ANTENNA_REPORT)

foreach object $::dont_touch {
  $object setDoNotTouch 1
}

write_db $::env(ODB_OUT)
