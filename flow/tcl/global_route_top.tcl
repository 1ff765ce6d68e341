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

# The stage runs in two sessions. The first (PHASE repair) routes, repairs
# on the routes and legalizes. The second (PHASE route) routes the repaired
# placement from scratch: the incremental router took 20 minutes on the
# repaired top and still left overflow among the port buffers, and a second
# route in the same session kept the first one's usage (2.51 against 1.81 m
# of wire, and 174 overflowed edges), while a route from scratch takes
# seconds. The router stops with an error where overflow remains, so no
# congested database reaches detailed routing.
if {$::env(PHASE) eq "route"} {
    global_route -congestion_iterations 50 -congestion_report_file $::env(CONGESTION) -verbose
} else {
global_route -congestion_iterations 50 -congestion_report_file $::env(CONGESTION) -verbose

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

# Sign-off reads the slow corner with the extracted capacitance times 1.12
# and the fast corner times 0.88. The estimates from the routes take the
# same factors on the platform's layer values, so repair here sees the
# corners that sign-off will.
#
# In the strip, where the bus wires run side by side, Metal5 extracts at
# about 0.20 fF/um (run T3), against 0.086 fF/um in the platform's table,
# while Metal2 to Metal4 agree with extraction within 10%. Slew repair takes
# Metal5 at 0.24 fF/um, because with the platform's value bus nets of
# 600 um on Metal5 read 0.45 ns here and 1.12 ns extracted. Timing repair
# keeps the platform's value, with which the clock trunk on Metal5 was
# balanced.
set strip_capacitance {Metal5 2.4e-04}

proc scale_layer_capacitance {factors {overrides {}}} {
    set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
    set text [read $file]
    close $file
    set pattern {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)}
    foreach {- layer resistance capacitance} [regexp -all -inline $pattern $text] {
        if {[dict exists $overrides $layer]} {
            set capacitance [dict get $overrides $layer]
        }
        dict for {corner factor} $factors {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}] \
                -corner $corner
        }
    }
}
scale_layer_capacitance {slow 1.12 fast 0.88}

# The buses from the aligner and demultiplexer at the west end and the
# register bus run up to 3.5 mm along the strip. Slew, setup and hold are
# repaired here on the routes. With margins of 30% on slew and 0.4 ns on
# setup, the extracted slow corner still read slews of 1.4 ns and 0.15 ns of
# negative slack, and fast hold 0.05 ns short, so the margins are set wider
# than usual. The routed rounds after detailed routing mend what is left on
# the extracted wires.
#
# The client nets, from the partitions' north pins through a hold delay cell
# and the port buffers to the north edge, are short and meet their slew
# limit, and the tree stage mended their hold (+0.066 ns at the fast corner
# on placement estimates). They are kept out of repair here: in the first
# runs on the P5 views, the hold margin of 0.1 ns put a second delay cell on
# 204 of them, and with the port buffers pushed up to 90 um along the 30 um
# north channel, 174 to 232 edges overflowed there. The routed rounds mend
# their hold on extracted wires if it is short.
proc client_path_nets {} {
    set nets {}
    foreach port [get_ports client*] {
        set net [get_nets -quiet [get_full_name $port]]
        while {[llength $net] == 1 && $net ni $nets} {
            lappend nets $net
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                break
            }
            set cell [get_cells -of_objects $driver]
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                break
            }
            set net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == input"]]
        }
    }
    return $nets
}
set client_nets [client_path_nets]
puts "global_route: [llength $client_nets] client path nets kept out of repair"
set_dont_touch $client_nets

scale_layer_capacitance {slow 1.12 fast 0.88} $strip_capacitance
estimate_parasitics -global_routing
repair_design -slew_margin 50 -cap_margin 30
scale_layer_capacitance {slow 1.12 fast 0.88}
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -setup_margin 0.7
repair_timing -hold -hold_margin 0.1
detailed_placement
unset_dont_touch $client_nets
write_db $::env(OUT)
exit
}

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
