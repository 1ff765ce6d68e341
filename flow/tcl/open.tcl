# ============================================================================
# open.tcl
# Reads the slow views and a stage's database
# ============================================================================

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(IN)
