# ============================================================================
# write_sdc.tcl
# Constraints of one corner and mode, as read
# ============================================================================

source scripts/timing_session.tcl

# The written file holds every constraint as the timer keeps it: the grade's
# derates, and the port budgets with their reference pins resolved, so it
# sources nothing.
write_sdc -no_timestamp -digits 6 $::env(OUT)
puts "write_sdc: $::env(OUT)"
