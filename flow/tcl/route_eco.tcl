# ============================================================================
# route_eco.tcl
# Timing repair of a routed level on extracted parasitics
# ============================================================================

source flow/tcl/open_corners.tcl
set ::clock_tree_built 1
source flow/tcl/timing_setup.tcl
source flow/tcl/stage_report.tcl
source flow/tcl/trunk_hold.tcl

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
# Round check
# ----------------------------------------------------------------------------

# A round whose extracted timing already meets setup, hold and the
# electrical limits passes its database on unchanged.
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line]} {
            lappend pins [lindex $line 0]
        }
    }
    return [lsort -unique $pins]
}

# The timer counts antenna diodes as loads, but the fanout limit, as
# sign-off applies it, leaves them aside. Counted, one diode on a trunk net
# of eight loads had that net split, with 0.26 ns of skew added (run P8).
proc fanout_loads {net} {
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_name [get_lib_cells -of_objects [get_cells -of_objects $load]]] ne "sg13g2_antennanp"} {
            lappend loads $load
        }
    }
    return $loads
}

proc fanout_violators {} {
    sta::redirect_string_begin
    report_check_types -max_fanout -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        lassign $line pin limit
        set net [get_nets -of_objects [get_pins $pin]]
        if {[llength [fanout_loads $net]] > $limit} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

unset_case_analysis [get_ports scan_mode]
set violators [expr {[llength [limit_violators]] + [llength [fanout_violators]]}]
set_case_analysis 0 [get_ports scan_mode]
set setup_wns [sta::worst_slack -max -scene slow]
set hold_wns [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
puts [format "route_eco: extracted setup %.3f ns, hold %.3f ns, %d pins over an electrical limit" \
          $setup_wns $hold_wns $violators]
if {$setup_wns >= 0 && $hold_wns >= 0 && $violators == 0} {
    puts "route_eco: nothing to repair"
    stage_report route_eco
    write_db $::env(OUT)
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The incremental router takes the layers and reserves of global routing.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The partition keeps repair buffers on their side of its SRAM column. The
# top has no SRAM, and its hardened blocks are no column.
if {![info exists ::env(SRAM_COLUMN)] || $::env(SRAM_COLUMN)} {
    source flow/tcl/column_settle.tcl
} else {
    proc settle_column_buffers {} {
        return 0
    }
    proc column_crossings {} {
        return {}
    }
}
global_route -start_incremental

# A net that the resizer creates or splits has no wire in this session, so
# its buffers are sized for no load and the session's slack reads far too
# good. Slew and capacitance are therefore mended by sizing the drivers,
# which keeps each net's extracted wire, and setup repair only sizes and
# swaps pins. A driver with no stronger cell gets a buffer beside it.
proc stronger_cell {cell} {
    if {![regexp {^(.*)_(\d+)$} $cell -> base size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach lib_cell [get_lib_cells -quiet ${base}_*] {
        set name [get_name $lib_cell]
        if {[regexp "^${base}_(\\d+)\$" $name -> other] && $other > $size
            && ($best eq "" || $other < $best_size)} {
            set best $name
            set best_size $other
        }
    }
    return $best
}

proc violating_drivers {} {
    set drivers {}
    foreach pin [limit_violators] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                continue
            }
            dict set drivers [get_full_name $inst] [get_full_name $driver]
        }
    }
    return $drivers
}

# The new net of such a buffer has no parasitics in this session, so it
# takes the old net's extracted wire as a lumped load.
proc wire_capacitance {net} {
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp -line {Wire capacitance: (.*)$} $text -> values]} {
        error "no wire capacitance for [get_full_name $net]"
    }
    return [tcl::mathfunc::max {*}[regexp -all -inline {[0-9.]+(?:e-?[0-9]+)?} $values]]
}

# The limit is tightened by a tenth for the routes that the changes move.
source build/grade/grade.tcl
set_max_transition [expr {0.9 * $grade(data_transition)}] [current_design]
unset_case_analysis [get_ports scan_mode]
set resized 0
set buffered {}
for {set round 0} {$round < 4} {incr round} {
    set changed 0
    dict for {inst driver} [violating_drivers] {
        if {$inst in $buffered} {
            continue
        }
        set cell [get_name [get_lib_cells -of_objects [get_cells $inst]]]
        set next [stronger_cell $cell]
        if {$next ne ""} {
            replace_cell $inst $next
            incr resized
            incr changed
            continue
        }
        set net [get_nets -of_objects [get_pins $driver]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set wire [wire_capacitance $net]
        lassign [[sta::sta_to_db_inst [get_cells $inst]] getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_slew_ -net_name eco_slew_net_
        set_load $wire [get_nets -of_objects [lindex $loads 0]]
        lappend buffered $inst
        incr changed
    }
    if {$changed == 0} {
        break
    }
}
set_max_transition $grade(data_transition) [current_design]
puts "route_eco: $resized drivers sized up, [llength $buffered] buffered for slew and capacitance"

# A net over the fanout limit keeps its three nearest loads, and a buffer
# beside the driver takes the rest.
set split 0
foreach driver [fanout_violators] {
    set driver_pin [get_pins -quiet $driver]
    if {[llength $driver_pin] == 0} {
        continue
    }
    set net [get_nets -of_objects $driver_pin]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver_pin]] getLocation] x y
    set distances {}
    foreach load [fanout_loads $net] {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] load_x load_y
        lappend distances [list $load [expr {abs($load_x - $x) + abs($load_y - $y)}]]
    }
    set moved [lmap entry [lrange [lsort -integer -index 1 $distances] 3 end] {lindex $entry 0}]
    set wire [wire_capacitance $net]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $moved \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_fanout_ -net_name eco_fanout_net_
    set_load $wire [get_nets -of_objects [lindex $moved 0]]
    incr split
}
puts "route_eco: $split nets over the fanout limit split"

# Setup is mended by sizing up the slowest stage of each failing path that
# has a stronger cell, kept only where the total negative slack improves
# and the worst slack holds. The resizer's own setup repair drops the wire
# of every net that it touches here.
proc stage_delays {path_end} {
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            lappend stages [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 1 $stages]
}

proc size_up_setup {margin passes} {
    set kept 0
    set refused {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set pass_kept 0
        # Paths are read out before any change, which invalidates them.
        set paths {}
        foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
                              -slack_max $margin] {
            lappend paths [stage_delays $path_end]
        }
        foreach stages $paths {
            set tries 0
            foreach stage $stages {
                set inst [lindex $stage 0]
                if {$inst in $refused} {
                    continue
                }
                set cell [get_name [get_lib_cells -of_objects [get_cells $inst]]]
                set next [stronger_cell $cell]
                if {$next eq "" || $tries == 3} {
                    continue
                }
                incr tries
                set wns [sta::worst_slack -max -scene slow]
                set tns [sta::total_negative_slack -max -scene slow]
                replace_cell $inst $next
                if {[sta::total_negative_slack -max -scene slow] > $tns + 1e-12
                    && [sta::worst_slack -max -scene slow] >= $wns - 1e-12} {
                    incr pass_kept
                    break
                }
                replace_cell $inst $cell
                lappend refused $inst
            }
        }
        incr kept $pass_kept
        if {$pass_kept == 0} {
            break
        }
    }
    return $kept
}

set_case_analysis 0 [get_ports scan_mode]
puts "route_eco: [size_up_setup $::env(SETUP_MARGIN) 10] cells sized up for setup"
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

# The trunk keeps its wires and is held while the changed nets route, so
# that the router neither moves it nor writes it back. The router, when it
# keeps the wire of a net with a non-default rule, writes it back with
# segments missing (opens on the trunk and a clock input cut off from its
# pin). A trunk net that the repair changed has lost its wire above, and
# no signal net may take its place, so the round stops.
set trunk [trunk_nets]
set lost {}
foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
        lappend lost [$net getName]
    }
}
if {[llength $lost] > 0} {
    error "[llength $lost] trunk nets changed in repair: [lrange $lost 0 9]"
}
global_route -end_incremental -congestion_report_file $::env(CONGESTION)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

hold_trunk $trunk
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
release_trunk
check_antennas -report_file $::env(ANTENNA)

# The report reads the parasitics that the repair estimated, so the final
# stage's extraction is the one to judge by.
stage_report route_eco
write_db $::env(OUT)
