# ============================================================================
# flat_timing.tcl
# Setup and hold of the flat design
# ============================================================================

source scripts/flat_design.tcl

set report $::env(REPORT)
set wns  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# A design with no timed path reports an infinite slack.
set timed [expr {abs($wns) < 1e6 && abs($hold) < 1e6}]
set good  [expr {$timed && $wns >= 0 && $hold >= 0}]
set verdict [expr {$good ? "PASS" : "FAIL"}]

set file [open $report w]
puts $file "Flat timing of demapper, $mode mode, $::SIGNOFF_CORNER"
puts $file ""
puts $file [format "%-24s %10.3f ns" "worst setup slack" $wns]
puts $file [format "%-24s %10.3f ns" "total setup slack" $tns]
puts $file [format "%-24s %10.3f ns" "worst hold slack" $hold]
puts $file [format "%-24s %10.3f ns" "total hold slack" $hold_tns]
if {!$timed} {
    puts $file "no path is timed"
}
close $file

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report

set line [format "FLAT TIMING %s %s %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" \
              $verdict $mode $::SIGNOFF_CORNER $wns $tns $hold $hold_tns]
set file [open $report a]
puts $file $line
close $file
puts $line
exit [expr {$good ? 0 : 1}]
