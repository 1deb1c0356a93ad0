# ==============================================================================
# synth.tcl
# Synthesis of struvite_demod to sky130hd cells
# ==============================================================================

set top       $::env(DESIGN_NAME)
set out_dir   $::env(SYNTH_DIR)
set kit_libs  $::env(SYNTH_LIBS)
set macro_libs $::env(SYNTH_MACRO_LIBS)

# ------------------------------------------------------------------------------
# Libraries and views
# ------------------------------------------------------------------------------
# The slow corner comes first, since the first library sets the time unit.
# Macros go last.
foreach lib [concat $kit_libs $macro_libs] {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(SYNTH_MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
set_flatten_separator /
set rtl_args [list -top $top]
foreach include [split [string trim $::env(SYNTH_INCLUDES)]] {
  if {$include ne ""} { lappend rtl_args -include $include }
}
foreach {name value} [string map {= " "} $::env(SYNTH_PARAMETERS)] {
  lappend rtl_args -parameter $name=$value
}
read_rtl {*}$rtl_args {*}$::env(SYNTH_FILES)

# ------------------------------------------------------------------------------
# Register and hierarchy policy
# ------------------------------------------------------------------------------
# Registers stay as written, so that the sign-off register check and the
# equivalence check can pair them by name. Macros stay even where a
# partial netlist leaves their read ports unread.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
if {[string trim $::env(SYNTH_KEEP_HIERARCHY)] ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_HIERARCHY)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The constraints source the sign-off helpers for port budgets.
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc
}

# Clock gates are instantiated by hand and must reach layout untouched and
# under their own names.
set root_gates [get_cells -hierarchical *u_root_gate/u_cell]
if {[llength $root_gates] == 0} {
  error "root gate u_root_gate/u_cell not found"
}
set_dont_touch $root_gates
set clock_gates [get_cells -hierarchical *u_*_gate/u_cell]
set_dont_touch $clock_gates
puts "dont_touch on [llength $clock_gates] clock gate cells"

# ------------------------------------------------------------------------------
# Synthesis and reports
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
