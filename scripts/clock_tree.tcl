# ============================================================================
# clock_tree.tcl
# Insertion delay, skew and clock slew of the flat design
# ============================================================================

source scripts/flat_design.tcl

set insertion_limit 5.1
set skew_limit      0.6
set slew_limit      0.6
set report $::env(REPORT)
set failures {}

# Insertion delay is judged at the slow corner, aged, and skew at every
# corner, both in the functional mode. Slew is judged in every session.
set judge_insertion [expr {$mode eq "func" && $role eq "slow"}]
set judge_skew      [expr {$mode eq "func"}]

proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_property $clock full_name]
    }
    return $names
}

sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register and SRAM clock pins, with the late arrival of the rising edge and
# the midpoint of its early and late arrivals.
set sinks {}
foreach pin [all_registers -clock_pins] {
    foreach clock [clock_names $pin] {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        dict lappend sinks $clock [list [get_full_name $pin] $late [expr {($late + $early) / 2.0}]]
    }
}

set file [open $report w]
puts $file "Clock tree of $level, $mode mode, $::SIGNOFF_CORNER"
puts $file ""
puts $file [format "%-10s %7s %10s %10s %10s %10s" clock sinks "late min" "late max" "mid min" "mid max"]
dict for {clock rows} $sinks {
    set late [lmap row $rows {lindex $row 1}]
    set mid  [lmap row $rows {lindex $row 2}]
    puts $file [format "%-10s %7d %10.3f %10.3f %10.3f %10.3f" $clock [llength $rows] \
                    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
                    [tcl::mathfunc::min {*}$mid] [tcl::mathfunc::max {*}$mid]]
}
puts $file ""
close $file

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

set summary {}
if {$judge_insertion || $judge_skew} {
    if {![dict exists $sinks clk_core]} {
        flat_fail "no register is clocked by clk_core"
    }
}

if {$judge_insertion} {
    set latest [lindex [lsort -real -decreasing -index 1 [dict get $sinks clk_core]] 0]
    lassign $latest pin insertion
    lappend summary [format "insertion %.3f ns at %s (limit %.1f)" $insertion $pin $insertion_limit]
    if {$insertion > $insertion_limit} {
        lappend failures "insertion delay"
    }
}

# The clk_axi registers must lie inside the clk_core window.
if {$judge_skew} {
    set window [dict get $sinks clk_core]
    set window_clocks clk_core
    if {[dict exists $sinks clk_axi]} {
        set window [concat $window [dict get $sinks clk_axi]]
        lappend window_clocks clk_axi
    }
    set ordered [lsort -real -index 2 $window]
    lassign [lindex $ordered 0] early_pin - earliest
    lassign [lindex $ordered end] late_pin - latest
    set skew [expr {$latest - $earliest}]
    lappend summary [format "skew %.3f ns (limit %.1f)" $skew $skew_limit]
    set file [open $report a]
    puts $file [format "skew over %d sinks of %s: %.3f ns, from %s (%.3f) to %s (%.3f)" \
                    [llength $window] [join $window_clocks " and "] $skew $early_pin $earliest $late_pin $latest]
    close $file
    if {$skew > $skew_limit} {
        lappend failures "skew"
    }
}

# ----------------------------------------------------------------------------
# Slew at every pin of the trees
# ----------------------------------------------------------------------------

# Each tree is walked from its source through wires and cell arcs, as far as
# a clock arrives, so buffers, gates and sink pins are all reached. A sink's
# arcs are register or check arcs and end the walk.
set seen [dict create]
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue $source
    }
}
while {[llength $queue]} {
    set pin [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name [get_property $pin slew_max]
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set next [$edge to_pin]
            if {[$edge role] in {wire combinational} && [llength [get_property $next clocks]]} {
                lappend queue $next
            }
        }
        $edges finish
    }
}

set over {}
set worst_pin ""
set worst 0.0
dict for {name slew} $seen {
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $slew_limit} {
        lappend over [list $name $slew]
    }
}
lappend summary [format "slew %.3f ns at %s over %d pins (limit %.1f, %d over)" \
                     $worst $worst_pin [dict size $seen] $slew_limit [llength $over]]
if {[dict size $seen] == 0} {
    lappend failures "no clock tree pin"
}
if {[llength $over]} {
    lappend failures "slew"
}

set file [open $report a]
puts $file [format "%d clock tree pins, worst slew %.3f ns at %s" [dict size $seen] $worst $worst_pin]
foreach row [lrange [lsort -real -decreasing -index 1 $over] 0 49] {
    puts $file [format "  over %-70s %.3f" {*}$row]
}
close $file

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set line "CLOCK TREE $verdict $mode $::SIGNOFF_CORNER: [join $summary {, }]"
set file [open $report a]
puts $file $line
close $file
puts $line
exit [expr {[llength $failures] ? 1 : 0}]
