# ==============================================================================
# scan_swap.tcl
# Swaps every flip-flop for its scan twin
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan enable net
# ------------------------------------------------------------------------------
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 921 "Port scan_en is missing."
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# The twin has two pins more, which swapMaster refuses, so the flop is made
# anew under its own name with its signal nets. Supplies follow at the grid.
proc swap_to_twin {inst twin} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  return $scan_flop
}

# Each plain flop of sky130hd has a twin with SCD and SCE added (dfrtp_1 and
# sdfrtp_1). SCE goes to scan_en now, SCD is joined when the chains are
# stitched after the first global placement.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master_name -> flop]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$flop]
  if {$twin eq "NULL"} {
    lappend kept [$inst getName]
    continue
  }
  set scan_flop [swap_to_twin $inst $twin]
  [$scan_flop findITerm SCE] connect $scan_en_net
  incr swapped
}

if {[llength $kept] > 0} {
  utl::error FLW 923 "Flops without a scan twin: [lrange $kept 0 9]"
}
utl::report "Scan swap: $swapped flops now scan flops"
