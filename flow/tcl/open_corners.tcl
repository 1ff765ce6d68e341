# ============================================================================
# open_corners.tcl
# Reads the slow and fast views and a stage's database
# ============================================================================

# Repair sees setup at the slow corner and hold at both. The session takes
# the slow corner's derates for both corners, which makes fast hold a little
# pessimistic (late cells 1.092 against 1.05).
define_corners slow fast
foreach lib $::env(LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(IN)
