# ============================================================================
# report_placed.tcl
# Placed timing at the slow corner, aged
# ============================================================================

source flow/tcl/open.tcl
source flow/tcl/timing_setup.tcl
estimate_parasitics -placement

set report $::env(REPORT)
set width 100

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
}

set file [open $report w]
puts $file "Placed timing of $::env(DESIGN), $::SIGNOFF_CORNER, cells late $grade(slow,cell_late), early $grade(slow,cell_early)"
puts $file ""
puts $file [format "%-28s %10.3f ns" "worst setup slack" $wns]
puts $file [format "%-28s %10.3f ns" "total negative slack" $tns]
puts $file [format "%-28s %10.3f ns" "worst hold slack (ideal)" $hold]
puts $file [format "%-28s %10d" "standard cells" $cells]
puts $file [format "%-28s %10.0f um2" "standard cell area" $cell_area]
close $file

set json [open $::env(SUMMARY) w]
puts $json [format {{"wns_ns": %.4f, "tns_ns": %.4f, "hold_ns": %.4f, "cells": %d, "cell_area_um2": %.1f}} $wns $tns $hold $cells $cell_area]
close $json

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc section {title} {
    set file [open $::env(REPORT) a]
    puts $file "\n[string repeat = 100]\n$title\n[string repeat = 100]"
    close $file
}

section "Worst paths"
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full -fields {slew cap fanout} -digits 3 >> $report

foreach {title pattern} $::env(NAMED_PATHS) {
    section $title
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        set file [open $report a]
        puts $file "no pin matches $pattern"
        close $file
        continue
    }
    report_checks -path_delay max -through $pins -format full -fields {slew cap fanout} -digits 3 >> $report
}

section "Electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "report_placed: WNS $wns ns, TNS $tns ns, $cells cells"
