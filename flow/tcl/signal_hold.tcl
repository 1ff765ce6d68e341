# ============================================================================
# signal_hold.tcl
# Signal nets held as special wiring while an ECO's changed nets route
# ============================================================================

# Sourced after trunk_hold.tcl, whose wire_patches it uses. A held net's
# wire is detached and its shapes stand as special wiring, which the
# router keeps clear of and never moves; its guides are cleared, since the
# router stops on a guide of a net that it does not route.

# Metal2 boxes, in database units, of every routed signal net whose name is
# not a key of the dict skip: each wire segment, via (its whole box) and
# patch. The ECO keeps the pins of new cells clear of these.
proc signal_metal2_boxes {skip} {
    set block [ord::get_db_block]
    set metal2 [[ord::get_db_tech] findLayer Metal2]
    set boxes {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]]} {
            continue
        }
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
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
                    if {[$via getBottomLayer] ne $metal2 && [$via getTopLayer] ne $metal2} {
                        continue
                    }
                } elseif {[$shape getTechLayer] ne $metal2} {
                    continue
                }
                lappend boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
        foreach patch [wire_patches $wire] {
            lassign $patch layer x1 y1 x2 y2
            if {$layer eq $metal2} {
                lappend boxes $x1 $y1 $x2 $y2
            }
        }
    }
    return $boxes
}

proc hold_signals {nets} {
    global held_signal_wires
    set held_signal_wires {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net $nets {
        set wire [$net getWire]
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
                    continue
                }
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
        foreach patch [wire_patches $wire] {
            lassign $patch layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
        $wire detach
        dict set held_signal_wires [$net getName] $wire
        $net clearGuides
        $net setSpecial
    }
    return [dict size $held_signal_wires]
}

# Guides for a routed net that cover its own wire, gcell by gcell: the
# router may then move the net within the gcells that it already takes.
# The guides that the start database holds for release 1.0's nets do not
# all reach their pins any longer (DRT-0222 on a routing run that would
# route them), and put back unchanged they stopped the router with
# DRT-0218.
proc guides_from_wire {net} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set x0 [lindex $xs 0]
    set y0 [lindex $ys 0]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set boxes {}
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$shape getTechLayer]]
            }
            set gx1 [expr {([$shape xMin] - $x0) / $step_x}]
            set gy1 [expr {([$shape yMin] - $y0) / $step_y}]
            set gx2 [expr {([$shape xMax] - $x0) / $step_x}]
            set gy2 [expr {([$shape yMax] - $y0) / $step_y}]
            foreach layer $layers {
                dict set boxes [list $layer $gx1 $gy1 $gx2 $gy2] 1
            }
        }
    }
    # Each pin's own gcells too, on the layers of its shapes: a start wire
    # that ends on a partition's pin at a gcell's edge left the pin outside
    # its guides, and the router stopped with DRT-0218 on 220 given-back
    # nets in run E24.
    foreach iterm [$net getITerms] {
        set rect [$iterm getBBox]
        set layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    dict set layers $layer 1
                }
            }
        }
        foreach layer [dict keys $layers] {
            dict set boxes [list $layer [expr {([$rect xMin] - $x0) / $step_x}] [expr {([$rect yMin] - $y0) / $step_y}] \
                                [expr {([$rect xMax] - $x0) / $step_x}] [expr {([$rect yMax] - $y0) / $step_y}]] 1
        }
    }
    foreach key [dict keys $boxes] {
        lassign $key layer gx1 gy1 gx2 gy2
        odb::dbGuide_create $net $layer $layer \
            [odb::new_Rect [expr {$x0 + $gx1 * $step_x}] [expr {$y0 + $gy1 * $step_y}] \
                 [expr {$x0 + ($gx2 + 1) * $step_x}] [expr {$y0 + ($gy2 + 1) * $step_y}]] 0
    }
    return [dict size $boxes]
}

# Gives back the named held nets (all of them with no names): the special
# shapes go, the start wire returns with guides over it, and the router
# may move the net within them.
proc release_signals {{names {}}} {
    global held_signal_wires
    set block [ord::get_db_block]
    if {[llength $names] == 0} {
        set names [dict keys $held_signal_wires]
    }
    set count 0
    foreach name $names {
        if {![dict exists $held_signal_wires $name]} {
            continue
        }
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        [dict get $held_signal_wires $name] attach $net
        guides_from_wire $net
        dict unset held_signal_wires $name
        incr count
    }
    return $count
}

proc held_signal_count {} {
    global held_signal_wires
    return [dict size $held_signal_wires]
}

# A halo on each held segment of the named nets on the given layers: a
# special box wider by halo on each side across the layer's direction, so
# that the router leaves the neighbouring track free and the net's
# capacitance stays as release 1.0 has it. On the layers of short_layers
# only segments of at least min_length get one, so that pins keep their
# access. The halo goes with the net's other special shapes when it is
# given back.
proc halo_signals {names layers halo {short_layers {}} {min_length 0}} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            set boxes {}
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [$box getTechLayer]
                if {[$layer getName] ni $layers} {
                    continue
                }
                if {[$layer getName] in $short_layers
                    && max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) < $min_length} {
                    continue
                }
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    lappend boxes [list $layer [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] \
                                       [expr {[$box yMax] + $halo}]]
                } else {
                    lappend boxes [list $layer [expr {[$box xMin] - $halo}] [$box yMin] \
                                       [expr {[$box xMax] + $halo}] [$box yMax]]
                }
            }
            foreach box $boxes {
                lassign $box layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
                incr count
            }
        }
    }
    return $count
}
