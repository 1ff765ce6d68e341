# ============================================================================
# pdn_top.tcl
# Top grid: strip rails, TopMetal1 and TopMetal2, partition joins
# ============================================================================

source flow/tcl/open.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails feed the strip and the channels. The TopMetal2 straps cross the whole
# die, over the partitions too, and are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The TopMetal2 straps over the partitions and the north channel reach the
# strip only through the TopMetal1 stripes in the channels between the
# partitions, so each channel must hold a VDD and a VSS stripe. The stripes
# come in pairs 8 um apart, at a pitch that divides the partitions' pitch,
# with a pair centred in every channel. A fixed pitch of 75.6 um left the
# channels of the wider P6 partition without a VDD stripe, and the grid in
# pieces. The via stacks from the rails to TopMetal1 block Metal2 to Metal5,
# so no pair may cross the partitions' north pin field, where the client
# nets leave through the north channel: with a pair there, 27 edges
# overflowed. The pitch is the smallest that keeps the field clear.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_x [lsort -integer [lmap name {u_client0 u_client1 u_client2 u_client3} {
    lindex [[$block findInst $name] getLocation] 0
}]]
set master [[$block findInst u_client0] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_pitch [expr {([lindex $partition_x 1] - [lindex $partition_x 0]) / double($dbu)}]

# The north pin field, in the partition's own coordinates
set field_left 1e9
set field_right -1e9
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box yMax] == [$master getHeight]} {
                set field_left [expr {min($field_left, [$box xMin] / double($dbu))}]
                set field_right [expr {max($field_right, [$box xMax] / double($dbu))}]
            }
        }
    }
}
if {$field_left > $field_right} {
    error "pdn_top: the partition has no pins on its north edge"
}

set stripe_width 2.20
set pair_spacing 8.00
set pair_width [expr {2 * $stripe_width + $pair_spacing}]
set clearance 5.00
set half_pair [expr {$stripe_width + $pair_spacing / 2.0 + $clearance}]
set channel_center [expr {$partition_width + ($partition_pitch - $partition_width) / 2.0}]
set stripe_pitch ""
for {set count [expr {round($partition_pitch / 75.6)}]} {$count >= 4} {incr count -1} {
    set pitch [expr {$partition_pitch / $count}]
    set clear 1
    for {set center $channel_center} {$center > 0} {set center [expr {$center - $pitch}]} {
        if {$center + $half_pair > $field_left && $center - $half_pair < $field_right} {
            set clear 0
            break
        }
    }
    if {$clear} {
        set stripe_pitch $pitch
        break
    }
}
if {$stripe_pitch eq ""} {
    error "pdn_top: no stripe pitch keeps the north pin field clear"
}

# The strip holds further pairs between the channel pairs, because its rails
# carry nearly all of the top's own current. Each rail crossing takes it
# through a via stack of about 25 ohm, and the drop along a rail grows with
# the square of the pair pitch. With the channel pairs alone (175 um) the
# strip's west end dropped 0.46%, against the top's share of 0.5%. Pairs at
# most 100 um apart keep it near 0.2% with the fewest added via stacks.
set strip_pitch_limit 100.0
set strip_divisor [expr {int(ceil($stripe_pitch / $strip_pitch_limit))}]

# On the manufacturing grid; the pairs drift by under 0.3 um over the four
# partitions.
set strip_pitch [expr {round($stripe_pitch / $strip_divisor * 200.0) / 200.0}]
set stripe_pitch [expr {$strip_pitch * $strip_divisor}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set pair_left [expr {[lindex $partition_x 0] / double($dbu) + $channel_center - $stripe_width - $pair_spacing / 2.0}]
set strip_offset [expr {round(fmod($pair_left - $core_x, $strip_pitch) * 200.0) / 200.0}]
puts [format "pdn_top: north pin field %.2f to %.2f um, TopMetal1 pairs at a pitch of %.3f um (%d to a partition), %d times as dense in the strip, offset %.3f um" \
          $field_left $field_right $stripe_pitch $count $strip_divisor $strip_offset]

# Strip pairs stop at the partitions' south edge. Above it pdngen draws them
# on through the north channel, where their via stacks would block Metal2 to
# Metal5, so their shapes there are removed after pdngen. TopMetal1
# obstructions in their place cut the top TopMetal2 straps apart instead.
set partition_boxes [lmap name {u_client0 u_client1 u_client2 u_client3} {
    set box [[$block findInst $name] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set strip_top [lindex [lsort -integer [lmap box $partition_boxes {lindex $box 1}]] 0]
set channel_index [expr {round(($pair_left - $core_x - $strip_offset) / $strip_pitch)}]
set margin [expr {$pair_spacing / 2.0}]
set strip_only {}
for {set index 0} {$core_x + $strip_offset + $index * $strip_pitch < $core_right} {incr index} {
    if {($index - $channel_index) % $strip_divisor == 0} {
        continue
    }
    set left [expr {$core_x + $strip_offset + $index * $strip_pitch - $margin}]
    lappend strip_only [expr {round($left * $dbu)}] [expr {round(($left + $pair_width + 2 * $margin) * $dbu)}]
}

add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -spacing $pair_spacing \
    -pitch [format %.3f $strip_pitch] -offset [format %.3f $strip_offset] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 60.00 -offset 20.00 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# A partition's supply pins are its TopMetal1 straps, which the TopMetal2
# straps above join with vias alone.
define_pdn_grid -macro -name partition -cells client_partition -voltage_domains CORE -halo 0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Strip pairs above the strip. The partition grid's joins into the
# partitions' own straps lie in the same columns and stay.
foreach {left right} $strip_only {
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box xMin] < $left || [$box xMax] > $right || [$box yMax] <= $strip_top} {
                    continue
                }
                set join 0
                foreach partition $partition_boxes {
                    lassign $partition x0 y0 x1 y1
                    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                        set join 1
                    }
                }
                if {$join} {
                    continue
                }
                if {![$box isVia] && [$box yMin] < $strip_top} {
                    odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $strip_top \
                        [$box getWireShapeType]
                }
                odb::dbSBox_destroy $box
            }
        }
        foreach port [[$block findNet $net] getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $strip_top} {
                        odb::dbBox_destroy $box
                    }
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD -error_file $::env(OUT).VDD.rpt
check_power_grid -net VSS -error_file $::env(OUT).VSS.rpt

write_db $::env(OUT)
