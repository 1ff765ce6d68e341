# ============================================================================
# check_constraints.tcl
# Fails on untimed endpoints or constraints that match nothing
# ============================================================================

source flow/tcl/open.tcl

set ::SIGNOFF_MODE   $::env(MODE)
set ::SIGNOFF_ROLE   slow
set ::SIGNOFF_CORNER slow_1p08V_125C
set ::clock_tree_built 0

# OpenSTA only warns where a name matches nothing, so the make recipe also
# fails on those warnings in this session's log.
source $::env(SDC)

if {![check_setup -verbose]} {
    error "check_setup found problems in mode $::env(MODE)"
}
puts "check_constraints: mode $::env(MODE) clean"
