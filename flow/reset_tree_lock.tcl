# ==============================================================================
# reset_tree_lock.tcl
# Core reset tree buffers locked after repair
# ==============================================================================

# The repair after the clock tree sizes cells for area where slack is spare,
# and the core reset has several nanoseconds of recovery slack. Unlocked, it
# shrank 11 leaves to buf_1 and stretched the tree to 3.73 ns (run rt2). The
# buffers keep the sizes that the placement repair gave them for the slew
# limit from here on.
set block  [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[string match core_reset_* [$inst getName]]} {
    lappend locked [sta::db_inst_to_sta $inst]
  }
}
if {[llength $locked] == 0} {
  utl::error FLW 964 "No core reset tree buffers to lock."
}
set_dont_touch $locked
utl::report "Core reset tree buffers locked: [llength $locked]"
