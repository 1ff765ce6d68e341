# ============================================================================
# stage_report.tcl
# Slack, clock and hold-buffer summary of a stage
# ============================================================================

# Latest and earliest arrival at each register and SRAM clock pin of a
# corner, in ns.
proc clock_arrivals {scene side} {
    sta::worst_slack -max
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq $scene} {
                lappend arrivals [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
    }
    return $arrivals
}

proc stage_report {stage} {
    # Reports take the functional case analysis, as sign-off does. The flow
    # leaves the scan controls free, which also times the reset bypass of the
    # synchronizers, a path that no mode has.
    set_case_analysis 0 [get_ports {scan_mode scan_en}]

    set block [ord::get_db_block]
    set cell_area 0.0
    set hold_area 0.0
    set hold_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_cells
        }
    }

    set lines {}
    lappend lines [format "%-34s %10.3f ns" "setup WNS slow"  [sta::worst_slack -max -scene slow]]
    lappend lines [format "%-34s %10.3f ns" "setup TNS slow"  [sta::total_negative_slack -max -scene slow]]
    lappend lines [format "%-34s %10.3f ns" "setup WNS fast"  [sta::worst_slack -max -scene fast]]
    lappend lines [format "%-34s %10.3f ns" "hold WNS slow"   [sta::worst_slack -min -scene slow]]
    lappend lines [format "%-34s %10.3f ns" "hold TNS slow"   [sta::total_negative_slack -min -scene slow]]
    lappend lines [format "%-34s %10.3f ns" "hold WNS fast"   [sta::worst_slack -min -scene fast]]
    lappend lines [format "%-34s %10.3f ns" "hold TNS fast"   [sta::total_negative_slack -min -scene fast]]
    foreach scene {slow fast} {
        set late [clock_arrivals $scene max]
        if {[llength $late] == 0} {
            lappend lines [format "%-34s %10s" "clock insertion $scene" "ideal"]
            continue
        }
        set latest [tcl::mathfunc::max {*}$late]
        set earliest [tcl::mathfunc::min {*}$late]
        lappend lines [format "%-34s %10.3f ns" "clock insertion $scene (latest)" $latest]
        lappend lines [format "%-34s %10.3f ns" "clock skew $scene (late arrivals)" [expr {$latest - $earliest}]]
    }
    lappend lines [format "%-34s %10d" "standard cells" [llength [$block getInsts]]]
    lappend lines [format "%-34s %10.0f um2" "standard cell area" $cell_area]
    lappend lines [format "%-34s %10d" "hold buffers" $hold_cells]
    lappend lines [format "%-34s %10.2f %%" "hold buffer area share" [expr {100.0 * $hold_area / $cell_area}]]

    set file [open $::env(REPORT) w]
    puts $file "$stage of $::env(DESIGN), slow corner aged, fast corner with the slow derates\n"
    puts $file [join $lines \n]
    close $file
    foreach line $lines {
        puts "$stage: $line"
    }

    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
}
