# ==============================================================================
# placement_guides.tcl
# Clock root region beside the core_clk pin
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Clock root
# ------------------------------------------------------------------------------
# The root gate and the registers of the ungated branch are the loads of the
# core_clk net before the tree is built. They are held in a box just inside
# the pin, so that the port-to-gate trunk is short. The ungated branch is
# balanced against the gated leaves, so the trunk's delay counts twice in
# its insertion delay.
set clock_pin [[$block findBTerm core_clk] getBBox]
set clock_x   [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set half_width [expr {round(40.0 * $dbu)}]
set depth      [expr {round(40.0 * $dbu)}]

set sinks {}
set area  0.0
foreach iterm [[$block findNet core_clk] getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  lappend sinks $inst
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {[llength $sinks] == 0} {
  utl::error FLW 911 "The core_clk net has no loads to place."
}

# An inclusive region keeps its members inside and other cells outside
set region [odb::dbRegion_create $block clock_root]
odb::dbBox_create $region [expr {$clock_x - $half_width}] [expr {[$core yMax] - $depth}] \
  [expr {$clock_x + $half_width}] [$core yMax]
set group [odb::dbGroup_create $region clock_root]
foreach inst $sinks {
  $group addInst $inst
}
utl::report [format "Clock root: %d cells, %.0f um2, in an 80 x 40 um box at x = %.1f um" \
  [llength $sinks] $area [ord::dbu_to_microns $clock_x]]
