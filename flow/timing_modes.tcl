# ==============================================================================
# timing_modes.tcl
# Functional and shift constraints on the built tree
# ==============================================================================

# In shift mode one test clock drives all four clock ports, so the paths
# between the trees get hold checks that the functional mode sets false. From
# the tree on, repair sees both modes. The first set_mode drops the constraints
# that came with the database, and both files are read again, so that the port
# budgets count from the tree's mean arrival.
set ::clock_tree_built 1
set_mode func
read_sdc -mode func $::env(CONSTRAINTS_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
