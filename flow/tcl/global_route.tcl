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
# Hold repair on routed wires
# ----------------------------------------------------------------------------

# Setup reads pessimistic at global route, so only hold is repaired here.
# The new buffers are routed incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 0.03
detailed_placement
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
