# ============================================================================
# eco_pin_access.tcl
# The detailed router's access points of every placed cell, in a session of
# their own
# ============================================================================

# The held route of the ECO (flow/py/eco_top.py) moves new cells until the
# router's own access points over their pins are free. The router keeps the
# design that it read at its first call for the rest of a session: with
# pin_access called inside the patch's session, the detailed route that
# followed did not see the special wiring made after it, and routed new
# wires through the halos of the nets of release 1.0's slowest paths
# (run E23: 426 pairs of a changed net inside such a halo). This session
# reads the patch's placed database, runs the pin access step and writes
# the database with its access points, which the patch reads apart.

read_db $::env(IN)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
pin_access
write_db $::env(OUT)
