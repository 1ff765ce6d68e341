# ============================================================================
# flat_design.tcl
# Loads the top and four partitions flat in sta
# ============================================================================

proc flat_fail {message} {
    puts "FAIL  $message"
    exit 1
}

foreach name {ROLE MODE TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF} {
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
set sdc      constraints/demapper_$mode.sdc

foreach file [list $cell_lib $sram_lib $sdc build/grade/grade.tcl $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) \
                  $::env(TOP_SPEF) $::env(PARTITION_SPEF)] {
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

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's SDC times the flat design, with the tree built, so every clock is
# propagated and the port budgets follow the mean arrival at the registers.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

puts "flat design: $mode mode, $corner_of($role), [llength [get_cells -hierarchical *]] instances"
