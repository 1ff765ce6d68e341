# ============================================================================
# timing_session.tcl
# One level at one corner and mode, as sign-off reads it
# ============================================================================

proc session_fail {message} {
    puts "FAIL  $message"
    exit 1
}

# LEVEL is client_partition or demapper, read from its final database in
# openroad, or flat, the top and its four partitions read from their
# netlists in sta.
set needed {LEVEL ROLE MODE LIBS}
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "flat"} {
    lappend needed PARTITION_NETLIST PARTITION_SPEF TOP_NETLIST TOP_SPEF
} else {
    lappend needed DB SPEF
}
foreach name $needed {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        session_fail "$name is not set"
    }
}
set level $::env(LEVEL)
set role  $::env(ROLE)
set mode  $::env(MODE)
if {$level ni {client_partition demapper flat}} {
    session_fail "LEVEL $level is none of client_partition, demapper and flat"
}

# ----------------------------------------------------------------------------
# Grade and corner
# ----------------------------------------------------------------------------

# The report corners (the slow corner unaged, the fast corner aged) stand
# in their own table beside the sign-off's three.
foreach file {build/grade/grade.tcl build/grade/aging.tcl} {
    if {![file isfile $file]} {
        session_fail "missing $file"
    }
    source $file
}
if {![info exists grade($role,corner)]} {
    session_fail "the grade has no corner of role $role"
}
foreach {name value} [list SIGNOFF_ROLE $role SIGNOFF_CORNER $grade($role,corner) SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}

if {$level eq "flat"} {
    set sdc constraints/demapper_$mode.sdc
    set inputs [list $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF) $::env(TOP_NETLIST) $::env(TOP_SPEF)]
} else {
    set sdc constraints/${level}_$mode.sdc
    set inputs [list $::env(DB) $::env(SPEF)]
}
foreach file [concat $::env(LIBS) $sdc $inputs] {
    if {![file isfile $file]} {
        session_fail "missing $file"
    }
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

foreach lib $::env(LIBS) {
    read_liberty $lib
}

if {$level eq "flat"} {
    read_verilog $::env(PARTITION_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design demapper
    set partitions [get_cells -filter "ref_name == client_partition" *]
    if {[llength $partitions] != 4} {
        session_fail "the top holds [llength $partitions] client_partition instances, not 4"
    }
    read_spef $::env(TOP_SPEF)
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
    }
} else {
    read_db $::env(DB)
    read_spef $::env(SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC is read with the tree built, so its port budgets count from the
# mean clock arrival at the registers, and every clock is then propagated.
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

puts "$level: $mode mode, $::SIGNOFF_CORNER, role $role"
