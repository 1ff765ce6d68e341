# ============================================================================
# global_route.tcl
# Global routing, congestion and antenna repair
# ============================================================================

source flow/tcl/open_corners.tcl
set ::clock_tree_built 1
source flow/tcl/timing_setup.tcl
source flow/tcl/stage_report.tcl

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# The clock layer range binds only the clock nets that reach no register,
# which are the trunk. Leaf nets route on the signal layers.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Crowding Metal2 slows detailed routing most, so it keeps the largest
# reserve. The cells' pins sit on Metal1 and need Metal2 to reach them.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The router stops with an error where overflow remains, so no congested
# database reaches detailed routing.
global_route -congestion_iterations 50 -congestion_report_file $::env(CONGESTION) -verbose

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

# The new buffers are routed incrementally. A level can ask for a larger hold
# margin where its extracted hold reads worse than these estimates.
set hold_margin 0.03
if {[info exists ::env(HOLD_MARGIN)]} {
    set hold_margin $::env(HOLD_MARGIN)
}
estimate_parasitics -global_routing
global_route -start_incremental

# Around the SRAM column some routes run far longer than their Steiner
# trees, which only the routed estimates show. The partition repairs slew
# there and sizes the drivers. Setup reads pessimistic at global route, so
# no buffer is added for setup. Repair buffers that would make a net cross
# the column are moved east of it.
if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR)} {
    source flow/tcl/column_settle.tcl
    unset_case_analysis [get_ports scan_mode]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_mode]
    repair_timing -setup -skip_last_gasp -skip_buffering
    puts "global_route: [settle_column_buffers] repair buffers moved east of the SRAM column"
}

repair_timing -hold -hold_margin $hold_margin

# The copies of the triplicated state and of the reset synchronizer keep the
# places that spreading gave them, so that legalizing the repair buffers
# cannot push two copies together. In run P5 it moved one synchronizer copy
# from 13.92 um to 6.24 um of its neighbour.
set held_copies {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {copy[012]} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held_copies $inst
    }
}
detailed_placement

if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR)} {
    if {[settle_column_buffers] > 0} {
        detailed_placement
    }
    set crossings [column_crossings]
    if {[llength $crossings] > 0} {
        error "[llength $crossings] nets cross the SRAM column after repair: [lmap net [lrange $crossings 0 9] {$net getName}]"
    }
}
foreach inst $held_copies {
    $inst setPlacementStatus PLACED
}
puts "global_route: [llength $held_copies] triplicated copies held in place"
global_route -end_incremental -congestion_report_file $::env(CONGESTION)

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement
global_connect

# ----------------------------------------------------------------------------
# Report and write
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
stage_report global_route

write_guides $::env(GUIDES)
write_db $::env(OUT)
