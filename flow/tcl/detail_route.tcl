# ============================================================================
# detail_route.tcl
# Trunk route, detailed routing and antenna repair
# ============================================================================

source flow/tcl/open.tcl
source flow/tcl/trunk_hold.tcl

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The stage runs in two sessions. The first (PHASE trunk) routes the trunk
# alone on its own layers. The second (PHASE route) holds it while the
# signal nets route around it. The router keeps the nets that it read in
# its first run of a session, so a second run in the same session stops on
# the guides of the nets that were special before (DRT-0218).
set trunk [trunk_nets]
if {$::env(PHASE) eq "trunk"} {
    route_trunk $trunk $::env(GUIDES) $::env(CLOCK_LAYERS) $::env(DRC)
    write_db $::env(OUT)
    exit
}
hold_trunk $trunk

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The router takes the layers of the global routes. Metal1 carries the cell
# pins and is reached from Metal2, so signal wires start at Metal2.
read_guides $::env(GUIDES)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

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

# The trunk is checked with the rest once it is released.
release_trunk
check_antennas -report_file $::env(ANTENNA)

write_db $::env(OUT)
