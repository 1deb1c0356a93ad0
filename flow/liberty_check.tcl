# ==============================================================================
# liberty_check.tcl
# Port slacks of the block's Liberty model in a wrapper
# ==============================================================================

# The cell library gives the driving cell of the constraints
read_liberty $::env(CELL_LIB)
read_liberty $::env(MODEL_LIB)
read_verilog $::env(WRAPPER)
link_design struvite_demod_wrapper

read_sdc $::env(SDC_FILE)

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

source [file join [file dirname [info script]] port_slacks.tcl]
write_port_slacks $::env(SLACKS_OUT)
