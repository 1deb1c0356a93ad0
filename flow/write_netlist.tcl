# ==============================================================================
# write_netlist.tcl
# Writes a stage database as a Verilog netlist
# ==============================================================================

read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)
