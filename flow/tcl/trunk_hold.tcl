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
    detailed_route -droute_end_iter 64 -output_drc $report -verbose 1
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
