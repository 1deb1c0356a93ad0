# ==============================================================================
# spare_fix.tcl
# Spare cells fixed where detailed placement put them
# ==============================================================================

set block [ord::get_db_block]
set fixed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  incr fixed
}
utl::report "Spare cells fixed in place: $fixed"
