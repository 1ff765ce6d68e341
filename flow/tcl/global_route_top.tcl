# ============================================================================
# global_route_top.tcl
# Top global routing, congestion and antenna repair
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

# The net into a partition clock pin also reaches that pin's registers, so
# the router gives it the signal layers, while the trunk rule asks for
# Metal4 or above. Metal2 and Metal3 are closed between the pin and its
# driver in the strip's top row, so global routing gives the drop to Metal4.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach partition {u_client0 u_client1 u_client2 u_client3} {
    set box [[[[ord::get_db_block] findInst $partition] findITerm clk_core] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] / double($dbu)}]
    set region [list [expr {$x - 2.0}] [expr {$y - 8.0}] [expr {$x + 2.0}] $y]
    foreach layer {Metal2 Metal3} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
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

# Sign-off reads the slow corner with the extracted capacitance times 1.12
# and the fast corner times 0.88. The estimates from the routes take the
# same factors on the platform's layer values, so repair here sees the
# corners that sign-off will.
proc scale_layer_capacitance {factors} {
    set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
    set text [read $file]
    close $file
    set pattern {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)}
    foreach {- layer resistance capacitance} [regexp -all -inline $pattern $text] {
        dict for {corner factor} $factors {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}] \
                -corner $corner
        }
    }
}
scale_layer_capacitance {slow 1.12 fast 0.88}

# The buses from the aligner and demultiplexer at the west end and the
# register bus run up to 3.5 mm along the strip. Slew, setup and hold are
# repaired here on the routes, and the new buffers are routed incrementally.
# With margins of 30% on slew and 0.4 ns on setup, the extracted slow corner
# still read slews of 1.4 ns and 0.15 ns of negative slack, and fast hold
# 0.05 ns short, so the margins are set wider than usual.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 50 -cap_margin 30
repair_timing -setup -skip_last_gasp -setup_margin 0.7
repair_timing -hold -hold_margin 0.1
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
