# ============================================================================
# long_life.sdc
# Long-life grade: derates, uncertainty and transitions
# ============================================================================

# The grade is written at build time from the installed kit, so make must
# have built it before any timing session reads this file.
if {![file exists build/grade/grade.tcl]} {
    error "build/grade/grade.tcl is missing: run 'make -C flow grade' first"
}
source build/grade/grade.tcl

if {![info exists ::SIGNOFF_ROLE]} {
    error "SIGNOFF_ROLE (slow, typical or fast) is not set"
}
set role $::SIGNOFF_ROLE
if {![info exists grade($role,cell_late)]} {
    error "the grade has no corner of role $role"
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -late  -cell_delay $grade($role,cell_late)
set_timing_derate -early -cell_delay $grade($role,cell_early)
set_timing_derate -late  -net_delay  $grade($role,net_late)
set_timing_derate -early -net_delay  $grade($role,net_early)

# ----------------------------------------------------------------------------
# Uncertainty and transitions
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup $grade(setup_uncertainty) [all_clocks]
set_clock_uncertainty -hold  $grade(hold_uncertainty)  [all_clocks]

set_max_transition $grade(data_transition) [current_design]
set_max_transition -clock_path $grade(clock_transition) [all_clocks]
