# ============================================================================
# cts_top.tcl
# Top clock leaves, delay matching, trunk rule and repair
# ============================================================================

source flow/tcl/open_corners.tcl
source flow/tcl/timing_setup.tcl
source flow/tcl/stage_report.tcl
source build/grade/grade.tcl

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# The tree script has built every clock down to the taps. Stock CTS builds
# only the tree under each tap, at most eight loads a buffer.
set taps [lmap net [get_nets clock_tap_*_net] {get_full_name $net}]
if {[llength $taps] == 0} {
    error "no tap nets: the tree script has not run"
}
clock_tree_synthesis -clk_nets $taps \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 \
    -apply_ndr none \
    -repair_clock_nets

detailed_placement

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/tcl/timing_setup.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition latency
# ----------------------------------------------------------------------------

# The partition's registers sit behind its clock pin by the clock tree path
# of its timing view. The midpoint of the earliest and latest path is the
# arrival that the top's registers are matched to.
proc partition_latency {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first {pin("clk_core")} $text]
    if {$start < 0} {
        error "$lib has no pin clk_core"
    }
    set section [string range $text $start [expr {$start + 2000}]]
    set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    set found [regexp -all -inline $pattern $section]
    if {[llength $found] != 6} {
        error "$lib gives no clock tree path for clk_core"
    }
    foreach {- side value} $found {
        set latency($side) $value
    }
    return [list $latency(min) $latency(max)]
}

set latency(slow) [partition_latency $::env(PARTITION_SLOW)]
set latency(fast) [partition_latency $::env(PARTITION_FAST)]
puts "cts_top: partition clock tree path slow $latency(slow) ns, fast $latency(fast) ns"

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Latest rising arrival at a pin in one corner, in ns.
proc arrival {pin scene} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq $scene} {
            set time [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "no $scene clock arrival at [get_full_name $pin]"
    }
    return $latest
}

proc tap_of {iterm} {
    for {set hops 0} {$hops < 8} {incr hops} {
        set driver ""
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[regexp {^clock_tap_\d+$} [$driver getName]]} {
            return [$driver getName]
        }
        set iterm [$driver findITerm A]
    }
    return ""
}

# Mean arrival under each tap, and the arrival that the partitions' own
# registers see on average, both at the slow corner.
proc tap_arrivals {} {
    sta::worst_slack -max
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {[[[$db_pin getInst] getMaster] isBlock]} {
            continue
        }
        set tap [tap_of $db_pin]
        if {$tap eq ""} {
            error "[get_full_name $pin] hangs from no tap"
        }
        dict lappend arrivals $tap [arrival $pin slow]
    }
    return [dict map {tap times} $arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

proc partition_target {} {
    global latency
    sta::worst_slack -max
    lassign $latency(slow) early late
    set times [lmap index {0 1 2 3} {arrival [get_pins u_client$index/clk_core] slow}]
    return [expr {[tcl::mathop::+ {*}$times] / 4.0 + ($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------------
# Delay matching
# ----------------------------------------------------------------------------

# A branch is the set of taps under one head: a partition column's branch
# of clk_core, or the root of clk_axi or clk_tref.
proc head_of {tap} {
    set iterm [[[ord::get_db_block] findInst $tap] findITerm A]
    for {set hops 0} {$hops < 8} {incr hops} {
        set driver ""
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[regexp {^clock_(region_\d+|axi_root|tref_root)$} [$driver getName]]} {
            return [$driver getName]
        }
        set iterm [$driver findITerm A]
    }
    error "tap $tap hangs from no branch head"
}

set branches {}
foreach net [lsort -dictionary $taps] {
    set tap [string range $net 0 end-4]
    dict lappend branches [head_of $tap] $tap
}

# Extraction puts the core trunk's long Metal5 branches about 0.2 ns later
# than these estimates at the slow corner, while the short chains of clk_axi
# and clk_tref hardly move. Their branches are matched 0.18 ns later, so
# that the clk_axi registers stay inside the core clock's window.
set offsets {clock_axi_root 0.18 clock_tref_root 0.18}
set tap_offset {}
dict for {head members} $branches {
    foreach tap $members {
        dict set tap_offset $tap [expr {[dict exists $offsets $head] ? [dict get $offsets $head] : 0.0}]
    }
}

# Cells in series ahead of a pin, each placed at the pin's cell.
set delays 0
proc delay_ahead {inst count cell} {
    global delays
    set db_inst [[ord::get_db_block] findInst $inst]
    lassign [$db_inst getLocation] x y
    for {set number 0} {$number < $count} {incr number} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $inst/A] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_delay_ -net_name clock_delay_net_
        incr delays
    }
}

proc refresh {} {
    detailed_placement
    estimate_parasitics -placement
}

# The top's branches have fewer levels than the path through a partition,
# so each is delayed at its head by a chain of buffers of about 0.13 ns at
# the slow corner, aged. Delay cells would need fewer stages, but they speed
# up more than buffers at the fast corner, which put the clk_axi registers
# 0.28 ns ahead of clk_core there. A chain at the head, rather than one at
# every tap, keeps the trunk's short nets few. A branch that comes out late
# moves the partition drivers instead.
set step 0.13
for {set round 0} {$round < 6} {incr round} {
    set target [partition_target]
    set arrivals [tap_arrivals]
    set moved {}
    set latest 0.0
    dict for {head members} $branches {
        set times [lmap tap $members {expr {[dict get $arrivals $tap] - [dict get $tap_offset $tap]}}]
        set deficit [expr {$target - [tcl::mathop::+ {*}$times] / [llength $times]}]
        set latest [expr {max($latest, -$deficit)}]
        if {$deficit < 0.07} {
            continue
        }
        dict set moved $head [expr {max(1, int(floor(($deficit + 0.05) / $step)))}]
    }
    puts [format "cts_top: match round %d, target %.3f ns, %d branches early, latest branch %+.3f ns" \
              $round $target [dict size $moved] $latest]
    if {$latest > 0.07} {
        foreach index {0 1 2 3} {
            delay_ahead clock_partition_$index [expr {int(ceil($latest / $step))}] sg13g2_buf_2
        }
        refresh
        continue
    }
    if {[dict size $moved] == 0} {
        break
    }
    dict for {head count} $moved {
        delay_ahead $head $count sg13g2_buf_2
    }
    refresh
}

# Taps then move by buffers. A tap less than 0.07 ns early is left, so no
# tap overshoots the target.
for {set round 0} {$round < 4} {incr round} {
    set target [partition_target]
    set added 0
    dict for {tap time} [tap_arrivals] {
        set time [expr {$time - [dict get $tap_offset $tap]}]
        set count [expr {int(floor(($target - $time) / $step + 0.3))}]
        if {$target - $time < 0.07 || $count < 1} {
            continue
        }
        delay_ahead $tap $count sg13g2_buf_2
        incr added $count
    }
    puts [format "cts_top: tap round %d, target %.3f ns, %d delay buffers" $round $target $added]
    if {$added == 0} {
        break
    }
    refresh
}
puts "cts_top: $delays delay buffers in all"

# The port budgets count from the mean arrival at the registers, which the
# matching has moved, so the constraints are read once more.
source flow/tcl/timing_setup.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Every clock net above the leaf buffers is trunk, and so is each net into a
# partition clock pin. Trunk nets take twice the minimum width and spacing,
# and the router's clock layer range keeps them on Metal4 and Metal5.
create_ndr -name trunk \
    -width   [list Metal4 $grade(trunk,Metal4,width)   Metal5 $grade(trunk,Metal5,width)] \
    -spacing [list Metal4 $grade(trunk,Metal4,spacing) Metal5 $grade(trunk,Metal5,spacing)]

proc is_buffer {iterm} {
    set cell [[[$iterm getInst] getMaster] getName]
    return [expr {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]}]
}

proc clock_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer $iterm]} {
            # The tree builder's dummy loads drive no net.
            set output [[[$iterm getInst] findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend nets {*}[clock_nets $output]
            }
        }
    }
    return $nets
}

set trunk_nets 0
set block [ord::get_db_block]
foreach port {clk_core clk_axi clk_tref} {
    foreach net [clock_nets [$block findNet $port]] {
        set trunk 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_buffer $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
                set trunk 0
            }
        }
        $net setSigType CLOCK
        if {$trunk} {
            assign_ndr -ndr trunk -net [$net getName]
            incr trunk_nets
        }
    }
}
puts "cts_top: trunk rule on $trunk_nets nets"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

report_clock_latency -scenes slow
report_clock_latency -scenes fast

# repair_design leaves a net under case analysis alone, and scan_mode's net
# crosses the die to all four partitions. It is freed for this repair only.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]

# Setup repair can string buffers on a side branch until it fails there.
# Chains of three or more are removed and a second pass only sizes.
proc buffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set length 0
        set cell $inst
        while {$length < 3} {
            set net [[$cell findITerm X] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
                break
            }
            set next ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq "" || ![string match rebuffer* [$next getName]]} {
                break
            }
            set cell $next
            incr length
        }
        if {$length >= 2} {
            lappend names [$inst getName]
        }
    }
    return $names
}

repair_timing -setup -skip_last_gasp
set chained [buffer_chains]
puts "cts_top: [llength $chained] buffers in chains"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    repair_timing -setup -skip_last_gasp -skip_buffering
}
repair_timing -hold -hold_margin 0.03

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Report and write
# ----------------------------------------------------------------------------

estimate_parasitics -placement
stage_report cts

# The flat window of clk_core and clk_axi counts each partition's registers at its pin arrival plus
# the earliest and latest clock tree path of its view.
set file [open $::env(REPORT) a]
sta::worst_slack -max
foreach scene {slow fast} {
    lassign $latency($scene) early late
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
        set clocks [lmap clock [get_property $pin clocks] {get_property $clock full_name}]
        if {"clk_core" ni $clocks && "clk_axi" ni $clocks} {
            continue
        }
        set db_pin [sta::sta_to_db_pin $pin]
        set time [arrival $pin $scene]
        if {[[[$db_pin getInst] getMaster] isBlock]} {
            lappend times [expr {$time + $early}] [expr {$time + $late}]
        } else {
            lappend times $time
        }
    }
    set line [format "flat clock window %s: %.3f to %.3f ns, skew %.3f ns" $scene \
                  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                  [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    puts $file $line
    puts "cts_top: $line"
}
close $file

write_db $::env(OUT)
