# ============================================================================
# detail_route.tcl
# Detailed routing and antenna repair
# ============================================================================

source flow/tcl/open.tcl
read_guides $::env(GUIDES)

# The router takes the layers of the global routes. Metal1 carries the cell
# pins and is reached from Metal2, so signal wires start at Metal2.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set route_args [list -droute_end_iter 64 -output_drc $::env(DRC) -verbose 1]
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Each repair moves diodes in and needs another routing pass, so it is
# repeated a few times only.
for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas -report_file $::env(ANTENNA)] == 0} {
        break
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(ANTENNA)

write_db $::env(OUT)
