# ============================================================================
# timing_model.tcl
# Timing view of one corner of a routed level
# ============================================================================

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(IN)

# A role beyond the sign-off's three (the hand-off's unaged slow view) takes
# its derates from the grade's table of report corners.
if {[info exists ::env(AGING)]} {
    source $::env(AGING)
}

set ::SIGNOFF_MODE   func
set ::SIGNOFF_ROLE   $::env(ROLE)
set ::SIGNOFF_CORNER $::env(CORNER)

# The view is written without the input drivers, which it would otherwise
# count into every arc.
set ::timing_view 1
source $::env(SDC)

read_spef $::env(SPEF)

# The arcs count from the clock pin through the level's own clock tree, so
# the level above times its boundary paths as the flat design does. Written
# with ideal clocks, the partition's views left out its insertion delay
# (0.41 to 0.50 ns at the fast corner), so the top read the client outputs
# and the partition's input checks that much early.
set_propagated_clock [all_clocks]

if {[info exists ::env(CELL)]} {
    set cell $::env(CELL)
} else {
    set cell client_partition
}
write_timing_model -library_name ${cell}_$::env(CORNER) -cell_name $cell $::env(OUT)
