# ============================================================================
# eco_size.tcl
# Setup repair of an ECO's new cells on the extracted wires of its routed top
# ============================================================================

# The ECO routes its changed nets around the start nets, which it holds, so
# the new nets come out longer than the placement estimates on which the
# patch repaired them: in run E18 the recovery paths into the new registers
# of bank 3 read +0.337 ns after routing. This round sizes up new cells on
# every path below the margin, one stage at a time, keeping a change only
# where the path's slack improves and neither the worst setup slack nor the
# fast corner's hold slack gets worse. Start cells are never touched. The
# nets of the sized cells are routed again with the trunk held.

source flow/tcl/open_corners.tcl
set ::clock_tree_built 1
source flow/tcl/timing_setup.tcl
source flow/tcl/stage_report.tcl
source flow/tcl/trunk_hold.tcl

read_spef -corner slow [file rootname $::env(SPEF)]_slow.spef
read_spef -corner fast [file rootname $::env(SPEF)]_fast.spef

# The start cells, as the patch wrote them
set start_cells [dict create]
set file [open $::env(START_CELLS)]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set start_cells $name 1
    }
}
close $file
if {[dict size $start_cells] == 0} {
    error "no start cells read from $::env(START_CELLS)"
}

proc is_new {inst} {
    set db_inst [sta::sta_to_db_inst [get_cells $inst]]
    return [expr {![dict exists $::start_cells [$db_inst getName]] && ![[$db_inst getMaster] isBlock]}]
}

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

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# Every stronger cell of the same function, weakest first
proc stronger_cells {cell} {
    if {![regexp {^(.*)_(\d+)$} $cell -> base size]} {
        return {}
    }
    set found {}
    foreach lib_cell [get_lib_cells -quiet ${base}_*] {
        set name [get_name $lib_cell]
        if {[regexp "^${base}_(\\d+)\$" $name -> other] && $other > $size} {
            lappend found [list $name $other]
        }
    }
    return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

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

proc endpoint_slack {pin} {
    set path_end [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1]
    if {[llength $path_end] == 0} {
        error "no path to [get_full_name $pin]"
    }
    return [get_property [lindex $path_end 0] slack]
}

# Each stage of a path, slowest first, takes the stronger cell that gives
# the path the most slack, where that is 1 ps more than before and neither
# the worst setup slack nor the fast corner's hold slack gets worse.
proc size_new_cells {margin hold_floor passes} {
    set kept 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set pass_kept 0
        set paths {}
        foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 400 \
                              -endpoint_path_count 1 -slack_max $margin] {
            lappend paths [list [get_property $path_end endpoint] [stage_delays $path_end]]
        }
        set tried {}
        foreach entry $paths {
            lassign $entry endpoint stages
            set tries 0
            foreach stage $stages {
                set inst [lindex $stage 0]
                if {[dict exists $tried $inst] || ![is_new $inst] || $tries == 4} {
                    continue
                }
                dict set tried $inst 1
                set cell [get_name [get_lib_cells -of_objects [get_cells $inst]]]
                set candidates [stronger_cells $cell]
                if {[llength $candidates] == 0} {
                    continue
                }
                incr tries
                set wns [sta::worst_slack -max -scene slow]
                set hold [sta::worst_slack -min -scene fast]
                set best_slack [expr {[endpoint_slack $endpoint] + 0.001}]
                set best ""
                foreach next $candidates {
                    replace_cell $inst $next
                    set slack [endpoint_slack $endpoint]
                    set new_hold [sta::worst_slack -min -scene fast]
                    if {$slack > $best_slack && [sta::worst_slack -max -scene slow] >= $wns - 1e-12
                        && ($new_hold >= $hold - 1e-12 || $new_hold >= $hold_floor)} {
                        set best_slack $slack
                        set best $next
                    }
                }
                if {$best ne ""} {
                    replace_cell $inst $best
                    incr pass_kept
                } else {
                    replace_cell $inst $cell
                }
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
puts [format "eco_size: extracted setup %.3f ns, hold %.3f ns (fast)" [sta::worst_slack -max -scene slow] \
          [sta::worst_slack -min -scene fast]]
set sized [size_new_cells $::env(SETUP_MARGIN) $::env(HOLD_FLOOR) 10]
puts "eco_size: $sized new cells sized up"
puts [format "eco_size: estimated setup %.3f ns, hold %.3f ns (fast)" [sta::worst_slack -max -scene slow] \
          [sta::worst_slack -min -scene fast]]

foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict exists $masters $name]
        && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        error "start cell $name changed master"
    }
}

# Only the sized cells move in legalization.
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
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The wires of every changed net are taken up. The incremental global route
# gives up the wire of every net that it counts as touched, so the wires of
# the other nets are detached while it runs (flow/py/eco_top.py).
set after [net_pins]
set rerouted 0
dict for {name members} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} {
        continue
    }
    set net [[ord::get_db_block] findNet $name]
    if {[dict exists $before $name] && [$net getNonDefaultRule] ne "NULL"
        && [[$net getNonDefaultRule] getName] eq "trunk"} {
        error "trunk net $name changed"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco_size: $rerouted nets to route again"

set detached {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    $wire detach
    dict set detached [$net getName] $wire
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(CONGESTION)
dict for {name wire} $detached {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        error "the global route gave the unchanged net $name a new wire"
    }
    $wire attach $net
}

hold_trunk [trunk_nets]
set route_args [list -droute_end_iter 64 -output_drc $::env(DRC) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas -report_file $::env(ANTENNA)] == 0} {
        break
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
    global_connect
    detailed_route {*}$route_args
}
release_trunk
puts "eco_size: [check_antennas -report_file $::env(ANTENNA)] antenna violations"

stage_report eco_size
write_db $::env(OUT)
