# ==============================================================================
# spare_clocks.tcl
# Spare flop clocks on a tree of their own behind the root gate
# ==============================================================================

# The spare flops hold 0 and feed nothing, but as sinks of the core tree they
# drew its deepest paths to the reach clusters at the core's edges and in the
# read channel. With them the tree builder gave the core clock 15 levels and
# 3.53 to 3.79 ns of latency, and 12 levels and 2.97 to 3.23 ns without them
# (run f24). Their clock pins are left open while the core tree is built, and
# then get a tree of their own behind a delay cell and one clock buffer on the
# root gate's output. The delay cell brings the spare flops into the latency
# span of the core registers, so that a change can use one as a core register
# on its own leaf. The names avoid the spare_ prefix of the spare cells.

proc spare_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_c*_flop [$inst getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    utl::error FLW 990 "No spare flops found."
  }
  return $flops
}

proc detach_spare_clocks {block} {
  set count 0
  foreach inst [spare_flops $block] {
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} {
      utl::error FLW 991 "Spare flop [$inst getName] has no clock before the tree is built."
    }
    $clock disconnect
    incr count
  }
  utl::report "Spare flop clocks left open for the core tree: $count"
}

proc build_spare_clock_tree {block} {
  set root_gate [$block findInst u_clock_control/u_root_gate/u_cell]
  if {$root_gate eq "NULL"} {
    utl::error FLW 992 "No root clock gate u_clock_control/u_root_gate/u_cell."
  }

  # Delay cell and root buffer beside the root gate, on its output. The delay
  # cell is resized on the routed database (spare_delay_eco.tcl), once the
  # latency of the core leaves is known.
  set db [ord::get_db]
  lassign [$root_gate getLocation] x y
  set x [expr {$x + [[$root_gate getMaster] getWidth]}]
  set delay [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkdlybuf4s50_2] clock_spares_delay]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set root [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_8] clock_spares_root]
  $root setLocation [expr {$x + [[$delay getMaster] getWidth]}] $y
  $root setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block clock_spares_delayed]
  $delayed setSigType CLOCK
  set net [odb::dbNet_create $block clock_spares]
  $net setSigType CLOCK
  [$delay findITerm A] connect [[$root_gate findITerm GCLK] getNet]
  [$delay findITerm X] connect $delayed
  [$root findITerm A] connect $delayed
  [$root findITerm X] connect $net

  set count 0
  foreach inst [spare_flops $block] {
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      utl::error FLW 994 "Spare flop [$inst getName] already has a clock."
    }
    $clock connect $net
    incr count
  }
  detailed_placement

  # Small leaves and a sink slew limit keep the slew at the far flops near
  # that of the core tree. Without the limit the flop farthest from others
  # saw 0.254 ns at ss and 0.158 ns at tt, over sign-off's 0.15 ns at tt.
  clock_tree_synthesis -clk_nets clock_spares -sink_clustering_size 8 -max_skew 0.4 -max_sink_slew 0.2
  utl::report "Spare flop clock tree: $count flops behind clock_spares_delay and clock_spares_root"
}
