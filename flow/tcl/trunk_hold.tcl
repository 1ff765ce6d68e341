# ============================================================================
# trunk_hold.tcl
# Clock trunk routed alone, then held while signals route
# ============================================================================

# The tree stage gives every clock net above the leaf buffers the
# non-default rule trunk.
proc trunk_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "trunk"} {
            lappend nets $net
        }
    }
    if {[llength $nets] == 0} {
        error "no net carries the trunk rule"
    }
    return $nets
}

proc drc_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# ----------------------------------------------------------------------------
# Trunk pass
# ----------------------------------------------------------------------------

# The trunk nets are routed while every other signal net is special and so
# invisible to the router, with the routing layers narrowed to the trunk's.
# The guides are read once the other nets are special, because the router
# stops on a guide of a net that it does not route.
# Each pin is then reached by a via stack from Metal1 straight to Metal4,
# because no Metal2 or Metal3 wire is allowed. In a full pass the router
# takes a short hop on Metal2 or Metal3 wherever a pin's routing cell
# offers it, which the trunk rule forbids.
proc route_trunk {nets guides layers report} {
    set names {}
    foreach net $nets {
        dict set names [$net getName] 1
    }
    set hidden {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![dict exists $names [$net getName]]} {
            $net setSpecial
            lappend hidden $net
        }
    }
    read_guides $guides
    set_routing_layers -signal $layers -clock $layers
    set route_args [list -droute_end_iter 64 -output_drc $report -verbose 1]
    detailed_route {*}$route_args

    # The signal pass sees the trunk only as special wiring, which the
    # antenna check leaves out, so the trunk's own antennas are repaired
    # here. Run R3 left one trunk net at a ratio of 221 on Metal4.
    for {set round 0} {$round < 3} {incr round} {
        if {[check_antennas] == 0} {
            break
        }
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        global_connect
        detailed_route {*}$route_args
    }
    if {[check_antennas] > 0} {
        error "the trunk pass left antenna violations"
    }
    foreach net $hidden {
        $net clearSpecial
    }
    set count [drc_count $report]
    if {$count > 0} {
        error "the trunk pass left $count violations, see $report"
    }
    puts "trunk_hold: [llength $nets] trunk nets routed on $layers"
}

# ----------------------------------------------------------------------------
# Hold and release
# ----------------------------------------------------------------------------

# The router's patches (small rectangles that it adds at via landings for
# the minimum area) are not shapes of the wire's paths. The decoder gives a
# patch's layer and place in the wire but not its offsets, which are read
# from the wire's own codes: the patch code carries the first offset and
# the three codes after it the rest. Held without them, run R3 had 19
# shorts between signal wires and trunk patches.
proc wire_patches {wire} {
    set offsets {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1F) == 14} {
            lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
            incr index 3
        }
    }
    set patches {}
    set points {}
    set point {}
    set next 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == 12} {
            break
        }
        switch -- $opcode {
            0 {
                set point {}
            }
            1 - 2 - 3 {
                set point [dict get $points [$decoder getJunctionValue]]
            }
            4 {
                set point [lrange [$decoder getPoint] 0 1]
                dict set points [$decoder getJunctionId] $point
            }
            5 {
                set point [lrange [$decoder getPoint_ext] 0 1]
                dict set points [$decoder getJunctionId] $point
            }
            6 - 7 {
                dict set points [$decoder getJunctionId] $point
            }
            8 {
                lassign $point x y
                lassign [lindex $offsets $next] dx1 dy1 dx2 dy2
                incr next
                lappend patches [list [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                                     [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
        }
    }
    if {$next != [llength $offsets]} {
        error "[llength $offsets] patches in the wire, $next decoded"
    }
    return $patches
}

# Each trunk net becomes special, with its wire copied into special wires
# and the wire itself set aside, so that the router neither moves it nor
# rewrites it. The router keeps only the minimum spacing to special wires,
# so every Metal4 and Metal5 segment gets a second box grown by the extra
# spacing of the rule, which keeps signal wires at the trunk spacing.
proc hold_trunk {nets} {
    global held_wires
    set block [ord::get_db_block]
    set held_wires {}
    set shapes 0
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "trunk net [$net getName] has no wire to hold"
        }
        set rule [$net getNonDefaultRule]
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set box [$via getBBox]
                    odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                        [expr {[$shape yMin] - [$box yMin]}] NONE
                    incr shapes
                    continue
                }
                set layer [$shape getTechLayer]
                odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                incr shapes
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule ne "NULL"} {
                    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
                    if {$extra > 0} {
                        odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
                            [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}] NONE
                        incr shapes
                    }
                }
            }
        }
        foreach patch [wire_patches $wire] {
            lassign $patch layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            incr shapes
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
                set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
                if {$extra > 0} {
                    odb::dbSBox_create $swire $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
                        [expr {$x2 + $extra}] [expr {$y2 + $extra}] NONE
                    incr shapes
                }
            }
        }
        $wire detach
        dict set held_wires [$net getName] $wire
        $net setSpecial
    }

    # Access points that an earlier router run left on the held pins crash
    # the router when it writes its own.
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
    puts "trunk_hold: [llength $nets] trunk nets held in $shapes special shapes"
}

proc release_trunk {} {
    global held_wires
    set block [ord::get_db_block]
    dict for {name wire} $held_wires {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
    }
    puts "trunk_hold: [dict size $held_wires] trunk nets released"
    set held_wires {}
}
