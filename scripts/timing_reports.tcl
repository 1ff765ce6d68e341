# ============================================================================
# timing_reports.tcl
# Setup, hold, port budgets and clocks of one session
# ============================================================================

source scripts/timing_session.tcl

foreach name {REPORT SUMMARY CORNER_NAME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        session_fail "$name is not set"
    }
}
set report $::env(REPORT)
set corner_name $::env(CORNER_NAME)

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

# A slack of no timed path reads as infinite.
proc timed {slack} {
    return [expr {abs($slack) < 1e6}]
}

# Pin properties come in the session's unit, and as INF where nothing
# arrives.
proc property {object name} {
    set value [get_property $object $name]
    return [expr {[string is double -strict $value] ? $value : 1e30}]
}

proc slack_text {slack} {
    if {![timed $slack]} {
        return "-"
    }
    return [format %.3f $slack]
}

proc write_lines {lines} {
    set file [open $::report a]
    puts $file [join $lines \n]
    close $file
}

proc section {title} {
    set rule [string repeat - 78]
    write_lines [list "" $rule $title $rule ""]
}

sta::worst_slack_cmd max

set file [open $report w]
puts $file [format "Timing of %s, %s mode, %s (%s)" $level $mode $corner_name $::SIGNOFF_CORNER]
puts $file [format "Derates of role %s: cells late %.3f early %.3f, nets late %.3f early %.3f" $role \
                $grade($role,cell_late) $grade($role,cell_early) $grade($role,net_late) $grade($role,net_early)]
close $file

# ----------------------------------------------------------------------------
# Summary by path group
# ----------------------------------------------------------------------------

# Each group's worst slack, the sum of its negative endpoint slacks and the
# number of endpoints below zero, for setup and for hold
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
set lines [list [format "%-6s %-16s %10s %12s %10s" check group "WNS (ns)" "TNS (ns)" violating]]
set summary {}
foreach side {max min} check {setup hold} {
    set all_wns 1e30
    set all_tns 0.0
    set all_failing {}
    foreach group $groups {
        set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
        if {![llength $worst]} {
            continue
        }
        set wns [ns [[lindex $worst 0] slack]]
        set tns 0.0
        set failing 0
        foreach end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 10000000 \
                         -endpoint_path_count 1 -slack_max 0] {
            set slack [ns [$end slack]]
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr failing
                dict set all_failing [get_full_name [get_property $end endpoint]] 1
            }
        }
        lappend lines [format "%-6s %-16s %10s %12.3f %10d" $check $group [slack_text $wns] $tns $failing]
        dict set summary $check groups $group [list $wns $tns $failing]
        set all_wns [expr {min($all_wns, $wns)}]
        set all_tns [expr {$all_tns + $tns}]
    }
    set failing [dict size $all_failing]
    set total_tns [ns [sta::total_negative_slack_cmd $side]]
    lappend lines [format "%-6s %-16s %10s %12.3f %10d" $check "all" [slack_text $all_wns] $total_tns $failing]
    dict set summary $check all [list $all_wns $total_tns $failing]
}
section "Summary by path group"
write_lines $lines

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

section "Worst setup paths of each group"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $report
section "Worst hold paths of each group"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $report

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The budgets are read back from the constraints as the timer holds them,
# with each reference pin resolved, and each port group (a bus or a single
# port) gets the worst slack of the paths through its ports.
set as_read [file rootname $report].sdc
write_sdc -no_timestamp -digits 6 $as_read
set source [open $as_read]
set constraints [split [read $source] \n]
close $source

# The pins' own slack properties read wrong on ports before a path search
# has reached them, so each group gets a search of its own.
proc worst_slack {side ends ports} {
    set worst 1e30
    foreach end [find_timing_paths -path_delay $side $ends $ports -group_path_count 1] {
        set worst [expr {min($worst, [ns [$end slack]])}]
    }
    return $worst
}

proc port_group {name} {
    regsub {\[[0-9]+\]$} $name {} group
    return $group
}

set budgets {}
set constants {}
foreach line $constraints {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(.+)\}\]$} \
             $line -> direction delay clock options ports]} {
        # A delay without -min or -max holds for both.
        set sides [regexp -all -inline -- {-(?:min|max)\M} $options]
        if {![llength $sides]} {
            set sides {-min -max}
        }
        set reference [expr {[string match "*-reference_pin*" $options] ? "mean" : "edge"}]
        foreach side $sides {
            foreach port $ports {
                dict lappend budgets [port_group $port] [list $direction $clock [string range $side 1 end] $delay $reference]
            }
        }
    } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(.+)\}\]$} $line -> value ports]} {
        foreach port $ports {
            dict set constants [port_group $port] $value
        }
    } elseif {[regexp {^set_(input|output)_delay } $line]} {
        session_fail "unparsed line in $as_read: $line"
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        dict set clock_ports [get_full_name $pin] [get_property $clock full_name]
    }
}

set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    dict lappend ports [port_group $name] $port
}

set lines [list [format "%-24s %5s %-4s %-10s %-6s %14s %14s %10s %10s" \
                     "port group" ports dir clock from "max (ns)" "min (ns)" setup hold]]
foreach group [lsort [dict keys $ports]] {
    set members [dict get $ports $group]
    set direction [expr {[get_property [lindex $members 0] direction] eq "input" ? "in" : "out"}]
    set ends [expr {$direction eq "in" ? "-from" : "-to"}]
    set setup [worst_slack max $ends $members]
    set hold  [worst_slack min $ends $members]
    if {[dict exists $budgets $group]} {
        set clocks {}
        set references {}
        set values(max) {}
        set values(min) {}
        foreach budget [dict get $budgets $group] {
            lassign $budget - clock side delay reference
            lappend clocks $clock
            lappend references $reference
            lappend values($side) $delay
        }
        foreach side {max min} {
            set low  [tcl::mathfunc::min {*}$values($side)]
            set high [tcl::mathfunc::max {*}$values($side)]
            if {$low == $high} {
                set range($side) [format %.3f $low]
            } else {
                set range($side) [format "%.3f to %.3f" $low $high]
            }
        }
        set clock [join [lsort -unique $clocks] ,]
        set from [join [lsort -unique $references] ,]
    } elseif {[dict exists $clock_ports $group]} {
        set clock [dict get $clock_ports $group]
        set from "source"
        set range(max) "-"
        set range(min) "-"
        set setup 1e30
        set hold 1e30
    } elseif {[dict exists $constants $group]} {
        set clock "-"
        set from "case [dict get $constants $group]"
        set range(max) "-"
        set range(min) "-"
        set setup 1e30
        set hold 1e30
    } else {
        set clock "-"
        set from "none"
        set range(max) "-"
        set range(min) "-"
    }
    lappend lines [format "%-24s %5d %-4s %-10s %-6s %14s %14s %10s %10s" $group [llength $members] $direction \
                       $clock $from $range(max) $range(min) [slack_text $setup] [slack_text $hold]]
}
section "Port budgets"
write_lines [list "Delays from \"mean\" count from the register nearest the clock's mean arrival." ""]
write_lines $lines

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

# Insertion is the arrival of the rising clock edge at each register's
# clock pin, late and early, with the midpoint that the budgets count from.
# Macro clock pins get rows of their own, because at the top a partition's
# clock pin is only where its own tree starts. sta reads no macro masters, so
# in the flat design the SRAMs count as registers.
proc on_macro {pin} {
    if {[info commands ::sta::sta_to_db_inst] eq ""} {
        return 0
    }
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

set sinks {}
foreach pin [all_registers -clock_pins] {
    set suffix [expr {[on_macro $pin] ? " macros" : ""}]
    foreach clock [get_property $pin clocks] {
        set late  [property $pin arrival_max_rise]
        set early [property $pin arrival_min_rise]
        dict lappend sinks "[get_property $clock full_name]$suffix" [list $late $early]
    }
}
set lines [list [format "%-16s %7s %10s %10s %10s %10s %10s" clock sinks "early min" "late max" "mid min" "mid max" \
                     "mid skew"]]
foreach clock [lsort [dict keys $sinks]] {
    set late  [lmap row [dict get $sinks $clock] {lindex $row 0}]
    set early [lmap row [dict get $sinks $clock] {lindex $row 1}]
    set mid   [lmap row [dict get $sinks $clock] {expr {([lindex $row 0] + [lindex $row 1]) / 2.0}}]
    set mid_min [tcl::mathfunc::min {*}$mid]
    set mid_max [tcl::mathfunc::max {*}$mid]
    lappend lines [format "%-16s %7d %10.3f %10.3f %10.3f %10.3f %10.3f" $clock [llength $mid] \
                       [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mid_min $mid_max \
                       [expr {$mid_max - $mid_min}]]
    if {![string match "* macros" $clock]} {
        dict set summary clocks $clock [list [tcl::mathfunc::max {*}$late] [expr {$mid_max - $mid_min}]]
    }
}
section "Clock insertion and skew"
write_lines $lines
write_lines {""}
report_clock_latency -digits 3 >> $report
report_clock_skew -setup -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report

# ----------------------------------------------------------------------------
# Summary for the table
# ----------------------------------------------------------------------------

proc json_number {value} {
    if {![timed $value]} {
        return null
    }
    return [format %.4f $value]
}

set checks {}
foreach check {setup hold} {
    lassign [dict get $summary $check all] wns tns failing
    set group_items {}
    if {[dict exists $summary $check groups]} {
        dict for {group figures} [dict get $summary $check groups] {
            lassign $figures group_wns group_tns group_failing
            lappend group_items [format {"%s": {"wns": %s, "tns": %s, "violating": %d}} $group \
                                     [json_number $group_wns] [json_number $group_tns] $group_failing]
        }
    }
    lappend checks [format {"%s": {"wns": %s, "tns": %s, "violating": %d, "groups": {%s}}} $check \
                        [json_number $wns] [json_number $tns] $failing [join $group_items ", "]]
}
set clock_items {}
dict for {clock figures} [dict get $summary clocks] {
    lappend clock_items [format {"%s": {"insertion": %s, "skew": %s}} $clock {*}[lmap value $figures {json_number $value}]]
}
set file [open $::env(SUMMARY) w]
puts $file [format {{"level": "%s", "mode": "%s", "corner": "%s", "liberty_corner": "%s", "role": "%s", %s, "clocks": {%s}}} \
                $level $mode $corner_name $::SIGNOFF_CORNER $role [join $checks ", "] [join $clock_items ", "]]
close $file

lassign [dict get $summary setup all] setup_wns setup_tns setup_failing
lassign [dict get $summary hold all] hold_wns hold_tns hold_failing
puts [format "TIMING REPORT %s %s %s: setup %s ns (TNS %.3f, %d violating), hold %s ns (TNS %.3f, %d violating)" \
          $level $mode $corner_name [slack_text $setup_wns] $setup_tns $setup_failing \
          [slack_text $hold_wns] $hold_tns $hold_failing]
