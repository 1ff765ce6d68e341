# ============================================================================
# flat_design.tcl
# Loads the flat top, or one partition, in sta
# ============================================================================

proc flat_fail {message} {
    puts "FAIL  $message"
    exit 1
}

# LEVEL client_partition loads the partition alone, with its own SDC and
# its clock port as the root, and leaves the top's files out.
set level demapper
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} {
    set level $::env(LEVEL)
}
if {$level ni {demapper client_partition}} {
    flat_fail "LEVEL $level is neither demapper nor client_partition"
}
set needed {ROLE MODE PARTITION_NETLIST PARTITION_SPEF}
if {$level eq "demapper"} {
    lappend needed TOP_NETLIST TOP_SPEF
}
foreach name $needed {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flat_fail "$name is not set"
    }
}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

set corner_of(slow)    slow_1p08V_125C
set corner_of(typical) typ_1p20V_25C
set corner_of(fast)    fast_1p32V_m40C
set sram_of(slow)      slow_1p08V_125C
set sram_of(typical)   typ_1p20V_25C
set sram_of(fast)      fast_1p32V_m55C

set role $::env(ROLE)
set mode $::env(MODE)
if {![info exists corner_of($role)]} {
    flat_fail "ROLE $role is none of slow, typical and fast"
}
set ::SIGNOFF_ROLE   $role
set ::SIGNOFF_CORNER $corner_of($role)
set ::SIGNOFF_MODE   $mode

# Cells from the platform's copies, as sign-off reads them, and the SRAM from
# the kit, whose views give the read data's limit in the right unit.
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_of($role).lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_of($role).lib
set sdc      constraints/${level}_$mode.sdc

set inputs [list $cell_lib $sram_lib $sdc build/grade/grade.tcl $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)]
if {$level eq "demapper"} {
    lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
}
foreach file $inputs {
    if {![file isfile $file]} {
        flat_fail "missing $file"
    }
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $::env(PARTITION_NETLIST)

if {$level eq "client_partition"} {
    link_design client_partition
    read_spef $::env(PARTITION_SPEF)
} else {
    read_verilog $::env(TOP_NETLIST)
    link_design demapper

    set partitions {u_client0 u_client1 u_client2 u_client3}
    foreach partition $partitions {
        if {[get_cells -quiet $partition] eq ""} {
            flat_fail "the top has no instance $partition"
        }
    }

    read_spef $::env(TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $::env(PARTITION_SPEF)
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The level's SDC times the design with the tree built, so every clock is
# propagated and the port budgets follow the mean arrival at the registers.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

puts "$level: $mode mode, $corner_of($role), [llength [get_cells -hierarchical *]] instances"
