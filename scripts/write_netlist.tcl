# ============================================================================
# write_netlist.tcl
# Writes a database's netlist for simulation
# ============================================================================

read_db $::env(IN)
write_verilog $::env(OUT)
