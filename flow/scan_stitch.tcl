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
# through buffers, inverters and every clock gate on the way. Registers behind
# any gate form the port's gated domain, apart from its ungated branch, whose
# tree is built apart. Nested gates stay in the gated domain and are chained
# without lockup latches, because test_mode opens every gate in the shift mode
# and the shift-mode hold across gates is timed at the fast corner.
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
    if {[regexp {__s?dlclkp_} $master_name]} {
      set gated "/gated"
      set next [$inst findITerm CLK]
    } elseif {[regexp {__((clk)?(buf|inv|dlygate|dlymetal)|clkdlybuf)} $master_name]} {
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

# The scan ports are timed on the core clock, and the crossing bounds leave
# no time from or to another domain. Chains therefore begin and end in the
# gated core domain, the largest. A clock that also feeds a gate marks its
# own registers as the ungated branch.
set port_domain ""
dict for {domain members} $domains {
  if {$port_domain eq "" || [llength $members] > [llength [dict get $domains $port_domain]]} {
    set port_domain $domain
  }
}
if {![string match */gated $port_domain]} {
  utl::error FLW 956 "The largest scan domain, $port_domain, is not behind a clock gate."
}

set end_barred [dict create]
dict for {domain members} $domains {
  set ungated [dict exists $domains "$domain/gated"]
  foreach inst $members {
    set source [data_source [[$inst findITerm D] getNet]]
    if {$domain ne $port_domain || $ungated || $source in {port tie} ||
        ([dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain)} {
      dict set end_barred $inst 1
    }
  }
}
utl::report "Scan stitch: [dict size $end_barred] registers may not end a chain"

# ------------------------------------------------------------------------------
# Synchronizer pairs
# ------------------------------------------------------------------------------
# The first stage of a synchronizer may load its own second stage and nothing
# else, so the second stage follows it in the chain and neither ends a chain
# or a domain's stretch of one.
# First stages are found by their D source and by the register names of the
# synchronizer wrappers, and their load is followed through buffers.
proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
      lappend loads {*}[register_loads [[$inst findITerm X] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm SCD] ne "NULL"} {
      lappend loads $inst
    }
  }
  return $loads
}

set pair_of [dict create]
dict for {domain members} $domains {
  foreach inst $members {
    set source [data_source [[$inst findITerm D] getNet]]
    set named [regexp {/(meta|first_stage)\$} [$inst getName]]
    if {!($named || $source in {port tie} ||
          ([dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain))} {
      continue
    }
    set loads [register_loads [[$inst findITerm Q] getNet]]
    if {[llength $loads] == 1 && [dict get $domain_of [lindex $loads 0]] eq $domain} {
      dict set pair_of $inst [lindex $loads 0]
      dict set end_barred $inst 1
      dict set end_barred [lindex $loads 0] 1
    }
  }
}
utl::report "Scan stitch: [dict size $pair_of] synchronizer stages kept beside their second stage"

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

dict for {first second} $pair_of {
  set index [lsearch -exact $walk $second]
  set walk [lreplace $walk $index $index]
  set index [lsearch -exact $walk $first]
  set walk [linsert $walk [expr {$index + 1}] $second]
}

set total  [llength $walk]
set length [expr {int(ceil($total / double($chains)))}]
if {$total < 2 * $chains} {
  utl::error FLW 955 "Only $total scan registers for $chains chains."
}

# The walk's two ends must be registers that may end a chain. Each cut
# between chains then goes to the place nearest its even share where both
# registers beside it may end a chain.
proc move_allowed_to_front {walk barred} {
  for {set index 0} {$index < [llength $walk]} {incr index} {
    set inst [lindex $walk $index]
    if {![dict exists $barred $inst]} {
      return [linsert [lreplace $walk $index $index] 0 $inst]
    }
  }
  utl::error FLW 953 "No scan register may end a chain."
}

set walk [move_allowed_to_front $walk $end_barred]
set walk [lreverse [move_allowed_to_front [lreverse $walk] $end_barred]]

set cuts {}
for {set index 2} {$index < $total - 1} {incr index} {
  if {![dict exists $end_barred [lindex $walk $index]] &&
      ![dict exists $end_barred [lindex $walk [expr {$index - 1}]]]} {
    lappend cuts $index
  }
}
if {[llength $cuts] < $chains - 1} {
  utl::error FLW 953 "Only [llength $cuts] places to cut the walk into $chains chains."
}

set starts {0}
set first_cut 0
for {set chain_index 1} {$chain_index < $chains} {incr chain_index} {
  set target [expr {$chain_index * $length}]
  set last_cut [expr {[llength $cuts] - ($chains - $chain_index)}]
  set best $first_cut
  for {set index $first_cut} {$index <= $last_cut} {incr index} {
    if {abs([lindex $cuts $index] - $target) < abs([lindex $cuts $best] - $target)} {
      set best $index
    }
  }
  lappend starts [lindex $cuts $best]
  set first_cut [expr {$best + 1}]
}
lappend starts $total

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

# The tied-off scan output either drives the port itself or, after port
# buffering, the input of its output buffer. The chain takes the tie's place
# and the tie cell goes once nothing else uses it.
proc drop_tie {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![regexp {__conb_} [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach pin [$tie getITerms] {
      if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
        incr used
      }
    }
    if {$used == 0} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

proc connect_scan_out {port net} {
  set port_net [$port getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {__buf_} [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
        if {$tie_net ne "NULL"} {
          drop_tie $tie_net
        }
        return
      }
    }
    $port disconnect
    drop_tie $port_net
  }
  $port connect $net
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set lockups 0
for {set chain_index 0} {$chain_index < $chains} {incr chain_index} {
  set chain [lrange $walk [lindex $starts $chain_index] [expr {[lindex $starts [expr {$chain_index + 1}]] - 1}]]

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
  connect_scan_out $out_port $net

  puts $report [format "chain %d  length %5d  lockups %d  first %s  last %s" \
    $chain_index [llength $chain] $crossings [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

# The lockup latches come after the grid, so they get their supplies from the
# grid's connection rules here.
global_connect

utl::report "Scan stitch: $total registers in $chains chains, $lockups lockup latches"
