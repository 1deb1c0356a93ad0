# ==============================================================================
# check_grid.tcl
# Stops the flow on an open supply
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
foreach supply {VDD VSS} {
  check_power_grid -net $supply -floorplanning \
    -error_file $::env(REPORTS_DIR)/2_grid_$supply.rpt
}

# Every SRAM supply pin must be on its grid net.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {vccd1 vssd1} net {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      utl::error FLW 931 "[$inst getName]/$pin is not connected to $net."
    }
  }
}
