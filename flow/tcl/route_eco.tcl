# ============================================================================
# route_eco.tcl
# Timing repair of the routed partition on extracted parasitics
# ============================================================================

source flow/tcl/open_corners.tcl
set ::clock_tree_built 1
source flow/tcl/timing_setup.tcl
source flow/tcl/stage_report.tcl

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Extraction changes the wires, which the router then cannot read, so the
# parasitics come from a session of their own.
read_spef -corner slow [file rootname $::env(SPEF)]_slow.spef
read_spef -corner fast [file rootname $::env(SPEF)]_fast.spef

# Each net's pins and their cells' places and masters, to find the nets that
# the repair changes.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                                 [[$inst getMaster] getName]]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

set before [net_pins]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The incremental router takes the layers and reserves of global routing.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The detailed routes of some nets near the SRAM column run longer than
# their global routes, which breaks the slew limit. Their buffers are kept
# from crossing the column as at global route. Setup takes sizing and pin
# swaps only, with a margin for the routes that the changes move, and hold
# buffers sit beside their loads.
source flow/tcl/column_settle.tcl
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "route_eco: [settle_column_buffers] repair buffers moved east of the SRAM column"

# Only new and resized cells move in legalization.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
if {[settle_column_buffers] > 0} {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set crossings [column_crossings]
if {[llength $crossings] > 0} {
    error "[llength $crossings] nets cross the SRAM column after repair: [lmap net [lrange $crossings 0 9] {$net getName}]"
}
check_placement -verbose
global_connect

# The wires of every changed net are taken up and routed again.
set after [net_pins]
set rerouted 0
dict for {name members} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} {
        continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "route_eco: $rerouted nets to route again"

# The router, when it keeps the wire of a net with a non-default rule,
# writes it back with segments missing (opens on the trunk and a clock input
# cut off from its pin), so the trunk nets are routed afresh.
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr trunk_nets
    }
}
puts "route_eco: $trunk_nets trunk nets routed afresh"
global_route -end_incremental -congestion_report_file $::env(CONGESTION)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set route_args [list -droute_end_iter 64 -output_drc $::env(DRC) -verbose 1]
detailed_route {*}$route_args

for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas -report_file $::env(ANTENNA)] == 0} {
        break
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(ANTENNA)

# The report reads the parasitics that the repair estimated, so the final
# stage's extraction is the one to judge by.
stage_report route_eco
write_db $::env(OUT)
