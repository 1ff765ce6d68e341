# ============================================================================
# column_settle.tcl
# Keeps repair buffers from crossing the SRAM column
# ============================================================================

# A pin west of the column's east edge lies in a band or channel, numbered by
# the SRAMs below it. A net with pins in two of them must run round the
# column, which the routers do not search for. Repair puts its buffers on
# Steiner points, some of them over an SRAM, and the legalizer can then move
# such a buffer into another band than its net's.

set column_halo_x 4.80

proc column_geometry {} {
    set right 0
    set centers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set right [expr {max($right, [$box xMax])}]
            lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    return [list [expr {$right + [ord::microns_to_dbu $::column_halo_x]}] $centers]
}

proc column_slot {box geometry} {
    lassign $geometry right centers
    if {([$box xMin] + [$box xMax]) / 2 >= $right} {
        return ""
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set slot 0
    foreach center $centers {
        if {$center < $middle} {
            incr slot
        }
    }
    return $slot
}

proc column_crossing {net geometry} {
    set slots {}
    foreach iterm [$net getITerms] {
        set slot [column_slot [$iterm getBBox] $geometry]
        if {$slot ne "" && $slot ni $slots} {
            lappend slots $slot
        }
    }
    foreach bterm [$net getBTerms] {
        set slot [column_slot [$bterm getBBox] $geometry]
        if {$slot ne "" && $slot ni $slots} {
            lappend slots $slot
        }
    }
    return [expr {[llength $slots] > 1}]
}

proc column_crossings {} {
    set geometry [column_geometry]
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[column_crossing $net $geometry]} {
            lappend nets $net
        }
    }
    return $nets
}

# Each movable buffer west of the column on a crossing net goes just east of
# the column's edge, where it can join no band. Returns the number moved.
proc settle_column_buffers {} {
    set geometry [column_geometry]
    set east [lindex $geometry 0]
    set moved 0
    foreach net [column_crossings] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "FIRM" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            if {[column_slot [$iterm getBBox] $geometry] eq ""} {
                continue
            }
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$east + [ord::microns_to_dbu $::column_halo_x]}] $y
            incr moved
        }
    }
    return $moved
}
