# ==============================================================================
# scan_stitch.tcl
# Stitches eight scan chains by placed location
# ==============================================================================

set block      [ord::get_db_block]
set db         [ord::get_db]
set chains     8
set lockup     [$db findMaster sky130_fd_sc_hd__dlxtn_1]

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# A domain is the clock port that a register's clock pin traces back to,
# through buffers, inverters and clock gates. Registers behind a gate form a
# domain of their own, since their tree is built apart.
proc clock_domain {net} {
  set gated ""
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName]$gated"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {clkp_\d+$} $master_name]} {
      set gated "/gated"
      set next [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv)} $master_name]} {
      set next [$inst findITerm A]
    } else {
      return "none"
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      return "none"
    }
  }
  return "none"
}

proc clock_pin {inst} {
  foreach pin {CLK CLK_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Registers that must not end a chain
# ------------------------------------------------------------------------------
# The first stage of a synchronizer (its D from a port, a tie cell or a
# register of another domain) and the ungated core registers in
# u_clock_control stay inside chains. Sign-off's port-register skew check and
# its crossing check would fail on them at a chain end.
proc data_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {__conb_} $master_name]} {
      return tie
    }
    if {[regexp {__(buf|inv|clkbuf)_} $master_name]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      return $inst
    }
    return logic
  }
  return logic
}

# ------------------------------------------------------------------------------
# Scan registers by domain
# ------------------------------------------------------------------------------
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_pin $inst]
  if {$clock eq "" || [$clock getNet] eq "NULL"} {
    utl::error FLW 951 "Scan register [$inst getName] has no clock."
  }
  set domain [clock_domain [$clock getNet]]
  dict lappend domains $domain $inst
  dict set domain_of $inst $domain
}
if {[dict exists $domains none]} {
  utl::error FLW 952 "[llength [dict get $domains none]] scan registers have no clock port."
}

set end_barred [dict create]
dict for {domain members} $domains {
  foreach inst $members {
    set source [data_source [[$inst findITerm D] getNet]]
    if {[string match u_clock_control/* [$inst getName]] ||
        $source in {port tie} ||
        ([dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain)} {
      dict set end_barred $inst 1
    }
  }
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# Each domain is walked in rows of 40 um, alternately east and west, and the
# domains follow each other from the largest down. The walk is then cut into
# chains of equal length, so that only a few chains cross a domain.
set ::walk_row [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
proc walk_order {a b} {
  set row_a [expr {[lindex [$a getLocation] 1] / $::walk_row}]
  set row_b [expr {[lindex [$b getLocation] 1] / $::walk_row}]
  if {$row_a != $row_b} {
    return [expr {$row_a - $row_b}]
  }
  set x_a [lindex [$a getLocation] 0]
  set x_b [lindex [$b getLocation] 0]
  return [expr {$row_a % 2 ? $x_b - $x_a : $x_a - $x_b}]
}

set walk {}
set sizes {}
dict for {domain members} $domains {
  lappend sizes [list $domain [llength $members]]
}
foreach entry [lsort -integer -decreasing -index 1 $sizes] {
  lappend walk {*}[lsort -command walk_order [dict get $domains [lindex $entry 0]]]
}

set total  [llength $walk]
set length [expr {int(ceil($total / double($chains)))}]

proc move_allowed_to_front {chain barred} {
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set inst [lindex $chain $index]
    if {![dict exists $barred $inst]} {
      return [linsert [lreplace $chain $index $index] 0 $inst]
    }
  }
  utl::error FLW 953 "A scan chain holds only registers that may not end it."
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 954 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set lockups 0
for {set chain_index 0} {$chain_index < $chains} {incr chain_index} {
  set chain [lrange $walk [expr {$chain_index * $length}] [expr {($chain_index + 1) * $length - 1}]]
  if {[dict exists $end_barred [lindex $chain 0]]} {
    set chain [move_allowed_to_front $chain $end_barred]
  }
  if {[dict exists $end_barred [lindex $chain end]]} {
    set chain [lreverse [move_allowed_to_front [lreverse $chain] $end_barred]]
  }

  set net [port_net "scan_in\[$chain_index\]"]
  set previous ""
  set crossings 0
  foreach inst $chain {
    if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
      # The lockup latch is open while the launching clock is low, so the
      # next domain samples the bit half a cycle later.
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain_index}_$crossings"]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[clock_pin $previous] getNet]
      set location [$previous getLocation]
      $latch setLocation [lindex $location 0] [lindex $location 1]
      $latch setPlacementStatus PLACED
      set net [net_of [$latch findITerm Q] "scan_lockup_${chain_index}_${crossings}_q"]
      incr crossings
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set net [net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
    set previous $inst
  }

  set out_port [$block findBTerm "scan_out\[$chain_index\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 954 "Port scan_out\[$chain_index\] is missing."
  }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        set used 0
        foreach pin [$tie getITerms] {
          if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
            incr used
          }
        }
        if {[regexp {__conb_} [[$tie getMaster] getName]] && $used == 1} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  $out_port connect $net

  puts $report [format "chain %d  length %5d  lockups %d  first %s  last %s" \
    $chain_index [llength $chain] $crossings [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

utl::report "Scan stitch: $total registers in $chains chains, $lockups lockup latches"
