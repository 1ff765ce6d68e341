# ============================================================================
# eco_critical.tcl
# Nets of release 1.0's slowest paths, for the ECO to keep new wires off
# ============================================================================

# Release 1.0's worst paths lose slack in an ECO to the capacitance of new
# wires beside their nets (runs E10 to E18). This session reads the routed
# top of release 1.0 with its extracted wires, as the sign-off's slow corner
# times it, and writes the name of every net driven on a path with less
# than the given slack.

source flow/tcl/open_corners.tcl
set ::clock_tree_built 1
source flow/tcl/timing_setup.tcl
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set_case_analysis 0 [get_ports scan_mode]

set nets [dict create]
set paths 0
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::env(CRITICAL_SLACK)] {
    incr paths
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL"} {
            error "no database net for [get_full_name $net]"
        }
        dict set nets [$db_net getName] 1
    }
}
if {$paths == 0} {
    error "no path below $::env(CRITICAL_SLACK) ns"
}
set file [open $::env(OUT) w]
foreach name [lsort [dict keys $nets]] {
    puts $file $name
}
close $file
puts [format "eco_critical: %d paths below %.2f ns, %d nets" $paths $::env(CRITICAL_SLACK) [dict size $nets]]
