# ============================================================================
# abstract_lef.tcl
# Partition abstract for the top
# ============================================================================

read_db $::env(IN)

# Every layer that the partition uses is blocked whole, so the top routes
# over it only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $::env(OUT)
