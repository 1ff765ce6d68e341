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
        # On the manufacturing grid; the pairs drift by under 0.1 um over
        # the four partitions.
        set stripe_pitch [expr {round($pitch * 100.0) / 100.0}]
        break
    }
}
if {$stripe_pitch eq ""} {
    error "pdn_top: no stripe pitch keeps the north pin field clear"
}
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_left [expr {[lindex $partition_x 0] / double($dbu) + $channel_center - $stripe_width - $pair_spacing / 2.0}]
set stripe_offset [expr {round(fmod($pair_left - $core_x, $stripe_pitch) * 100.0) / 100.0}]
puts [format "pdn_top: north pin field %.2f to %.2f um, TopMetal1 pairs at a pitch of %.4f um (%d to a partition), offset %.4f um" \
          $field_left $field_right $stripe_pitch $count $stripe_offset]
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -spacing $pair_spacing \
    -pitch [format %.2f $stripe_pitch] -offset [format %.2f $stripe_offset] -extend_to_boundary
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

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD -error_file $::env(OUT).VDD.rpt
check_power_grid -net VSS -error_file $::env(OUT).VSS.rpt

write_db $::env(OUT)
